Floorplan and power grid
========================

The block is one flat level with eleven SRAMs along its north side and the datapath in a band between them
and the south pins. The floorplan is laid out for the narrow outline first, so the macros and the south
pins keep their places when the east strip is taken away.

Outline
-------

Utilization is cell area over core area less macro area, with every flop counted at the size of its scan
twin. The outline was sized once from the frozen netlist (9,569 um2 of cells, 12,309 um2 of macros) for
50% at 3:2, and is now fixed in numbers in ``flow/floorplan.tcl``, so that a later synthesis cannot move
the footprint that integration plans around:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Utilization
   * - full
     - 218.592 x 151.200
     - 2.16 to 216.432, 2.16 to 149.04
     - 49.9%
   * - narrow
     - 207.360 x 151.200
     - 2.16 to 205.2, 2.16 to 149.04
     - 54.6%

The core height is a multiple of 4.32 um: rows are 0.27 um and M4 tracks 0.048 um, so the north edge of
the banks lies on an M4 track. The narrow die is 95% of the full die width, rounded down to the 0.432 um
grid, and loses the strip on its east side. South, north and west edges stay where they are. The script
fails when the utilization is more than one point off 50% (full) or 55.5% (narrow).

Macros
------

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - data banks 0 to 7 (``fakeram_256x128``)
     - one row flush with the north core edge, from the west core edge, in four pairs
     - MY, R0, MY, R0, ...
   * - header banks 0 and 1 (``fakeram7_128x64``)
     - a column at the east end of the row, flush with the north edge, bank 0 on top
     - MY
   * - chain memory (``fakeram7_256x32``)
     - below the header banks, its pin edge in line with theirs
     - MY

All SRAM pins are on one side edge on M4. In each pair the MY bank has its pins on its east side and the R0
bank on its west side, so the two face a shared channel of 7 um. The backs of neighbouring pairs abut. The
row is 162.0 um long and the column ends 178.7 um east of the core's west edge, well inside the narrow
core, so the macros keep their places in both outlines. Moving them west would not help the narrow outline:
the row already starts at the west core edge, and the strip that is taken holds only movable logic. The read pins are at the bottom of each bank, next to the datapath band. Signals cross the banks on M5
to M7, since the SRAMs block only M1 to M4.

The chain memory is narrower than the header column above it, so an 8.4 um wide pocket stays between data
bank 7 and the chain memory, 39.7 um deep and open only to the south. No SRAM pin faces it. Until the eighth
run the placer filled it, staging words among the cells, whose clock gate clones and tree buffers were
legalized partly inside it and partly east of the column, round the chain memory; those leaves broke the
clock slew limit (runs/routed_ninth.rst). Since the ninth run the
pocket has no rows: ``flow/pocket.tcl`` takes out its row segments and their tap cells after tap insertion,
so no cell is placed there. It is 333 um2, 1.7% (full) and 1.9% (narrow) of the core less the macros; the utilization by the
definition above is unchanged.

Pins
----

The pin order and its placement rules are in the pin order note. South pins are on M5 and east pins on M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um (2.7 um over the SRAMs)
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps, the block's supply pins
     - 1.6 um
     - 10.8 um

Each pitch holds one VDD and one VSS strap. Over every SRAM a macro grid of M5 and M6 straps ties the
SRAM's M4 supply stripes to the M7 straps, which run over the macros unbroken. Signals stay on M1 to M7.
The M6 to M7 vias are laid 78 nm apart, because the default arrays put cuts 34 nm apart and the rule deck
wants 45 nm.

The static drop limit is 2.5% of 0.70 V per rail. The block's drop adds to that of the grid above it, so
we design the block for half the limit, 8.75 mV. The current is taken at the workload's power: 38 mW in the
macros (4 mW per data bank, 2 mW per smaller SRAM) and a planning figure of 50 mW in the logic, until the
workload's own figure is measured. The logic draws 71 mA over the free core area, which at 50%
utilization is twice the cell area. With 8,350 um2 of cells, near the low end of the plan's estimate, that
is 16,700 um2 and 4.3 uA/um2, and we take 1.5 times that for the densest regions. A larger block spreads the
same current thinner. Each strap layer is fed at both ends of a span by the layer above,
so the drop along a span of length P that carries a current of i per um is i r P^2 / 8. Sheet resistances
come from the platform's layer resistances at their minimum widths (M1 1.27, M2 0.83, M5 0.46, M6 0.38 and
M7 0.40 ohm per square), and vias are counted as single cuts of 17 ohm (V1 to V3) and 12 ohm (V4, V5).

.. list-table::
   :header-rows: 1

   * - Segment
     - Drop at the chosen pitches
   * - M1 and M2 rails between M5 straps
     - 0.35 mV
   * - via stack M2 to M5
     - 0.86 mV
   * - M5 between M6 straps
     - 0.49 mV
   * - vias M5 to M6
     - 1.10 mV
   * - M6 between M7 straps
     - 0.67 mV
   * - vias M6 to M7
     - 0.26 mV
   * - M7 between M8 straps
     - 0.74 mV
   * - vias M7 to M8
     - 0.31 mV
   * - total
     - 4.8 mV (0.68%)

M5 and M6 keep the platform's 5.4 um pitch, which the rails and the vias down to M2 need. The M7 and M8
pitch sets the rest. At 10.8 um the total is 0.68%. At 16.2 um it is 1.13% and at 21.6 um 1.88%, which
leaves too little of the block's half of the limit for an error in the logic's power. We take 10.8 um,
which covers twice the planning figure of the logic. An SRAM draws at most 4.1 uA/um2 over its area, and its
macro grid adds less than 0.6 mV. The M7 straps take 10% of the M7 tracks.
