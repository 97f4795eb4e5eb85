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

Spare cells
-----------

The block carries groups of spare cells in its base layers, so that a late functional change can be made
in metal alone. We size them for the change that is most likely: a status register of 20 to 30 flops with
its read multiplexer and a few gates of control, placed anywhere in the datapath band or in the control
region in the east.

Such a change takes about 30 flops, 30 to 32 read multiplexer cells (one AO22 per read bit, merging the new
field into the read data), 8 to 10 two-input gates for the address decode and the write and clear strobes,
a few inverters and buffers, and one strong driver for the select that fans out to the read bits. That is
about 80 cells, or 1.2% of the 63,932 cells of the routed block, and it is the figure that the groups must
offer near the place of the change. Flops are the scarce item, so a group holds three of them, and the rest
of its mix gives each of ten groups more of every other kind than the change needs.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Per group
     - Inputs tied to
     - Use
   * - ``SDFHx1``
     - 3
     - low (``D``, ``SI``, ``SE``), ``CLK`` on the tree
     - register bits
   * - ``AO22x1``
     - 4
     - low
     - read multiplexer, 2:1 multiplexer with an inverter
   * - ``NAND2x1``
     - 2
     - high
     - decode and strobes
   * - ``NOR2x1``
     - 2
     - low
     - decode and strobes
   * - ``INVx1``
     - 1
     - low
     - polarity, multiplexer select
   * - ``BUFx2``
     - 1
     - low
     - short repeater
   * - ``BUFx12f``
     - 1
     - low
     - a select or a long wire
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 
     - the group's two tie nets

A group is 16 cells and 2.43 um2, packed into three rows over 3.2 um. Ten groups hold 30 flops, 40 AO22,
40 two-input gates and 10 strong drivers.

Number and spread
~~~~~~~~~~~~~~~~~

The groups stand on a grid. Its pitch is 16.2 by 10.8 um in the control region, which starts at the west
edge of the last bank pair (123.7 um) and holds the register block, the release path, the window slots, the
lookup and the sequencer, and 27.0 by 14.04 um in the datapath band west of it. A group then serves
175 um2 of the control region and 379 um2 of the band, so the ten groups that a change needs lie within
about 24 um of an inner point of the control region and 35 um of one in the band. The grid starts 10.8 um
above the south core edge, so the pin rows, where the port registers and their repeaters sit, stay clear.
It also stays 10.8 um inside the east core edge, 5.4 um clear of the bank channels and their mouths, and
west of the east strip in the full outline. The chain memory's pocket has no rows. Each grid point is moved
onto a row and the site grid, and then east a site at a time, up to 2.7 um, until the group clears the tap
cells.

The script (``flow/spare_cells.tcl``) runs after tap insertion in both outlines and reads each outline's own
core, macros and rows, so the narrow outline keeps fewer groups in the east:

.. list-table::
   :header-rows: 1

   * - Outline
     - Groups
     - Cells
     - Area
     - Share of the 63,932 cells
   * - full
     - 44
     - 704
     - 107.1 um2
     - 1.10%
   * - narrow
     - 39
     - 624
     - 95.0 um2
     - 0.98%

In the first placement with the spare cells the register block's cells centre at (199.6, 44.0) um, the
release path's at (183.1, 66.3) um and the window slots' at (162.5, 43.8) um, all in the control region.
The floorplan check (``scripts/check_floorplan.tcl``) requires the counts above, the mix in every group,
every spare cell fixed, every input on one of its group's two tie nets, every flop clocked from ``clk``,
open outputs, no group in a keep-out, at least ten groups within 40 um of each of those three centres,
and a group within 28 um of every row point of the band and of the region east of the header column.
``make check-floorplan-fails`` shows it failing on a copy of the placed database with one group removed
and on one with a spare flop no longer fixed.

Ties, clocks and VT
~~~~~~~~~~~~~~~~~~~

Each group has one TIELO and one TIEHI cell, and every input of its gates is on one of their two nets. A
metal change frees one input at a time by cutting it from the tie net, and the other inputs stay tied. NAND
inputs are tied high and all others low, so that a gate with one input freed passes that input, and the
tied inputs keep their non-controlling values. Outputs are left open.

The spare flops' clock pins are on the ``clk`` net before the tree is built, so the tree gives each a leaf
like any ungated register. A spare flop that a change puts to use is then already clocked inside the
registers' skew, and no clock wire has to be drawn in metal, which would load a leaf buffer and move the
arrival of its other registers. The thirteenth run's clock report shows the room for the extra leaves:
clock pin slew at TT was 25.9 ps against the 60 ps limit, and the skew at the port registers 30.8 ps. The
132 spare flops of the full outline add 1.1% to the 11,819 scan flops. ``D``, ``SI`` and ``SE`` are tied low, so the spare
flops stay in functional mode and off the scan chains.

Spare cells are LVT, like the flops, the clock buffers and most of the logic. The VT is fixed in the base
layers, so a metal change cannot swap it later, and LVT meets the clock period for a short status path
without adding to the SLVT share (limit 35%). Gates and tie cells are ``dont_touch``, so that no repair
removes or resizes them. The flops are not, because the tree builder must move their clock pins onto a
leaf. Every spare cell is fixed after insertion, so placement, the tree, repair, routing and the ECO stage
leave it in place.

The spare cells are a physical insertion and are not part of the synthesized netlist. The narrow outline
starts from the same netlist as the full one.

Sign-off with spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

We read how each check of the sign-off command judges cells with tied inputs and open outputs, and ran
structure and equiv on a trial placement with the spare cells before the routed runs:

- structure lists latches, loops, constant outputs and unread inputs of the block's ports, undriven nets
  and nets with several drivers. Every spare input is on a driven tie net and the open outputs have no net,
  so nothing is listed. It passed with no entry.
- equiv and rtl compare the block's outputs and the next state of the registers that the synthesized
  netlist and the RTL have. The spare flops and gates feed nothing, so they lie outside every compared cone.
  equiv passed with no entry.
- frozen: the narrow configuration keeps only the ports against the synthesized netlist, and spare cells
  add no port. A later metal-only change keeps the base layers against the routed database of this release,
  which holds the spare cells already, so reconnecting them needs no exception.
- clocks: the spare flops are registers on ``clk`` and their clock pins are held to the clock pin slew
  limit like any other. They are on no port path, so the port register skew does not count them.
- Sign-off does not trace scan chains. Our scan shift simulation leaves the spare flops out and prints
  their count (Scan shift and reset simulations, Scan shift).

So no ``[[allow]]`` entry names the spare cells, and no check needed a pending row.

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
