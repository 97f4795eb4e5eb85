Integration notes
=================

The tile cache is the compressed feature-map tile cache of one compute
cluster: the MAC array writes 4x4-pixel tiles as 256-bit beats on the south
edge, the block compresses them into eight 256x128 SRAM banks, and returns
pixel windows to the next fused layer on the same edge. Configuration and
status use an AHB-Lite slave on the east edge. The block is one flat level
in ASAP7, closed at 937.5 ps in two outlines from one synthesized netlist.
These notes are for the chip team that places four of them.

Every figure below names its run. Unless said otherwise it is the
seventeenth run (runs/routed_seventeenth.rst), which built both outlines
from the RTL of e25708d. Its last ECO stage (part C) gave SIGNOFF PASS on
both ECO databases at commit 5218e10, with every own check passing. The
hand-off views of release 1.5 come from those databases.

Footprint
---------

The outlines are fixed in ``flow/floorplan.tcl``. Both have the same
height and the same south, north and west edges; the narrow one loses a
strip of 11.232 um (95% of the full die width, rounded down to the 0.432 um
grid) on the east side. The core has a
2.16 um margin on every side. We read the boxes back from both ECO
databases.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um)
     - die area
     - limit (signoff goals)
   * - full
     - (0, 0) to (218.592, 151.2)
     - (2.16, 2.16) to (216.432, 149.04)
     - 33,051 um2
     - 33,100 um2
   * - narrow
     - (0, 0) to (207.36, 151.2)
     - (2.16, 2.16) to (205.2, 149.04)
     - 31,353 um2
     - 31,400 um2

The eleven SRAMs stand along the north edge (eight data banks in a row
from the west, the header banks and the chain memory in a column at the
east end of the row), in the same place in both outlines. Utilization is
50.6% (full) and 55.0% (narrow) at placement with the spare cells, 50.0% and
54.5% without them, and 56.1% and 60.4% after the ECO stage.

Pins
~~~~

There are 720 signal pins, all on the south and east edges, none on the
north or west. The order and the placement rules are in doc/pin_order.rst
(generated table: ``flow/pin_order.csv``); we do not repeat them here.

- South: 605 stream pins on M5 (write, halo data, request, release), in the
  MAC array's lane order. Their coordinates are the same in both outlines.
- East: 115 pins on M4 (AHB-Lite, clocks, resets, scan), in the same order
  and at the same heights in both outlines, on the edge of each outline.
- Supply: ``VDD`` and ``VSS`` on M8 (below).

``make pin-compare`` compared all 720 pins between the outlines: south
unchanged, east on the new edge in the same order.

Routing layers and blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - for the level above
   * - M1
     - cell pins and pin access only, M1 supply rails
     - blocked
   * - M2 to M7
     - signal routing (platform ``MIN_ROUTING_LAYER`` M2,
       ``MAX_ROUTING_LAYER`` M7; sign-off ``[routing] top_layer = "M7"``),
       supply rails (M2) and straps (M5, M6, M7); SRAMs block M1 to M4
     - blocked
   * - M8
     - supply straps, the block's ``VDD`` and ``VSS`` pins
     - blocked (the pins are the only access)
   * - M9, Pad
     - not used
     - free

The abstract LEF is written with ``write_abstract_lef
-bloat_occupied_layers``, so it carries one obstruction per layer, M1 to
M8 and the six VT implant layers (LVTN to SLVTP), over the whole block (x from 2.16 um to the east die edge, y from 0 to
151.091 um in the full outline and 151.181 um in the narrow one, release 1.5
views). The west 2.16 um margin is not obstructed.

Signal wire length after the ECO stage (sign-off report) is
on M2 to M7 only, nothing on M1, M8 or M9:

.. list-table::
   :header-rows: 1

   * - outline
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - full
     - 125,584 um
     - 219,821 um
     - 176,142 um
     - 102,016 um
     - 130,125 um
     - 49,853 um
     - 803,539 um
   * - narrow
     - 110,338 um
     - 206,861 um
     - 163,358 um
     - 97,372 um
     - 120,161 um
     - 48,451 um
     - 746,540 um

Power
-----

The grid is ``flow/pdn.tcl``, laid out in doc/spec_floorplan.rst. Each
pitch holds one ``VDD`` and one ``VSS`` strap.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps (2.7 um pitch over the SRAMs)
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, unbroken over the SRAMs
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps, the block's supply pins
     - 1.6 um
     - 10.8 um

Over each SRAM a macro grid of M5 and M6 straps ties the SRAM's M4 supply
stripes to M7.

The supply pins are the M8 straps: 14 ``VDD`` and 14 ``VSS`` straps, 1.6 um
wide, running east-west across the core (x from 2.16 um to 216.432 um in
the full outline, to 205.2 um in the narrow one). The lowest ``VSS`` strap
is at y 3.36 to 4.96 um and the lowest ``VDD`` strap at 5.36 to 6.96 um;
each repeats every 10.8 um up to ``VDD`` at 145.76 to 147.36 um. The level
above connects to them from M9.

What the grid assumes of the level above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``[power]`` section of ``signoff/tile_cache.limits.toml`` sets only the
SRAMs' power (``macro_mw``: 4.0 mW for each data bank, 2.0 mW for each
smaller SRAM) and no ``sources``, and no other ``signoff/*.toml`` has a
``[power]`` section. Sign-off therefore feeds each net over its block pins
on their highest layer: every M8 strap is held at the rail along its whole
length (the solver's script, ``build/signoff/tile_cache/ir/VDD.tcl``, lists
the 14 M8 straps as sources). The figure below assumes exactly that. At the
chip level the M9 straps feed the M8 straps only where they cross them, so
the drop along M8 between crossings, the M8 to M9 vias and the chip grid
all add to it.

.. list-table::
   :header-rows: 1

   * - outline
     - power (workload)
     - static drop VDD
     - static drop VSS
   * - full
     - 96.2 mW
     - 0.83% (5.81 mV)
     - 0.73% (5.09 mV)
   * - narrow
     - 95.9 mW
     - 0.83% (5.81 mV)
     - 0.73% (5.09 mV)

The requirement is 2.5% of 0.70 V (17.5 mV) per rail. Drops add up the
hierarchy, so the limit is shared: the block takes 0.83 of the 2.5 points,
a third, and leaves 1.67% (11.7 mV) for everything above its M8 pins in
each of the four copies. We designed the block for half the limit
(doc/spec_floorplan.rst). The power and so the drop are estimates: 71.5 mW
of the 96.2 mW is in the SRAMs (sign-off report, full outline), whose
figures come from the typical-only SRAM views and the ``macro_mw`` figures
above. The worst drop of both rails is at header bank 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - role
     - period or rule
   * - ``clk``
     - main clock, everything but the AHB slave
     - 937.5 ps (1066.7 MHz); 10 ns in shift mode
   * - ``hclk``
     - AHB-Lite fabric clock
     - 2.5 ns; 10 ns in shift mode
   * - ``rst_n``
     - main reset, active low
     - asserted asynchronously, removed through two-flop synchronizers in
       both clocks; at least 10 ns (4 ``hclk`` cycles)
   * - ``ahb_hresetn``
     - AHB bus reset, active low
     - synchronous to ``hclk`` (timed as an AHB input); at least 4 ``hclk``
       cycles
   * - ``test_mode``, ``scan_en``
     - test pins
     - 0 in functional use

Both clocks come from the level above through their ports on the east
edge. The constraints create them on those ports, and the Liberty views are
written with a source latency of 0, so the level above adds its own. ``clk`` and ``hclk`` are asynchronous in both modes. The only
crossing is the register bridge, a toggle handshake through two-flop
synchronizers with address and data held stable while the toggles differ;
each crossing path is bounded to 937.5 ps without clock latency and has no
hold check (doc/spec_timing.rst). The level above needs no relation
between the two clocks and no exception between them for the block.

Resets (doc/interface.rst, Resets):

- Either reset may be asserted alone; with both, the effect is that of
  ``rst_n`` and the minimum length is the longer of the two. The interface
  sets no order between them.
- Both clocks must run during either reset.
- ``rst_n`` alone clears the whole block, configuration included. While the
  main domain is in reset, ``wr_ready``, ``rq_ready``, ``rl_ready`` and
  ``hd_valid`` are low. The ready outputs rise in the first cycle after the
  reset has left its synchronizer. The AHB slave answers ERROR for a few
  ``hclk`` cycles after ``rst_n`` rises, up to the cycle that
  doc/interface.rst gives under Resets.
- ``ahb_hresetn`` alone idles the AHB slave and clears both halves of the
  bridge; the main domain keeps running with its configuration. During it
  the slave drives HREADYOUT high with OKAY and takes no transfer.

Timing model
------------

Port budgets
~~~~~~~~~~~~

The budgets are in ``constraints/func.sdc`` and in the ``[[timing.port]]``
entries of ``signoff/tile_cache.limits.toml`` and
``signoff/tile_cache_common.toml``. Each is the share of the period used
outside the block: an input may arrive up to that long after the clock
edge, and an output must be captured that long before the next one. The
minimum is 0 on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (max)
     - output (max)
   * - ``wr_*``, ``hd_ready`` in; ``wr_ready``, ``hd_valid``, ``hd_data``,
       ``hd_last``, ``hd_id`` out (write stream, halo data)
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``rq_*``, ``rl_*`` (window request, release), ``rq_ready``,
       ``rl_ready`` out
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (func / shift)
     - ``clk``
     - 375 ps / 2.0 ns
     - 375 ps / 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]`` (func / shift)
     - ``hclk``
     - 1.25 ns / 2.0 ns
     - 1.25 ns / 2.0 ns
   * - ``rst_n``
     - ``clk``
     - 0, path to the synchronizers bounded to 937.5 ps, no hold check
     -

Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads every
output with 4 fF. The Liberty views are written without the driving cell,
so the level above applies its own.

Where the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A budget does not count from the clock port. ``func.sdc`` takes the clock
edge at the register whose clock arrival is nearest the mean over all the
block's registers (``at_mean_arrival`` in the sign-off command's
``sdc.tcl``, as a ``-reference_pin``), so the budgets hold when the level
above clocks its own port registers at the block's mean arrival
(doc/spec_timing.rst). The own clock report (``make clock-report``,
``build/signoff/own_full.log`` and ``own_narrow.log`` of the run's clone)
puts that mean at 482.2 ps on ``clk`` at SS (full outline; 491.4 ps
narrow), 160.9 ps on ``hclk`` (160.7 ps narrow), and the port registers'
own mean 2.1 ps before it (full) and 0.1 ps before it (narrow). The Liberty views hold the latency
through the tree (propagated clocks, source latency 0), so a chip-level
analysis with them sees it.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets assume that every port register is clocked within 5% of the
period or 30 ps of that mean, whichever is more: 46.9 ps on ``clk``.

.. list-table::
   :header-rows: 1

   * - outline
     - sign-off, SS after routing
     - own clock report, SS
     - state
   * - full
     - 33.2 ps, none of 884 port registers over
     - 31.1 ps on ``clk``, 3.6 ps on ``hclk`` (limit 125 ps)
     - met
   * - narrow
     - 26.6 ps, none of 883 port registers over
     - 26.7 ps on ``clk``, 15.5 ps on ``hclk``
     - met

The scan chains begin and end on flops clocked near the registers' mean
(Scan, below), since a chain's first and last flops are port registers too.
In the eighth run the last flop of scan chain 6 was the one register over
the limit in each outline.

Scan
----

Full scan: every functional flop is a scan flop (11,824, the seventeenth run's
``scan_chains.txt`` and ``make scan-shift``) except the six flops of the
three reset synchronizers, which need an asynchronous reset and are
bypassed by ``test_mode``, and the spare flops (Spare cells, above), whose
scan pins are tied low until a change uses them. Clock gates take their test
enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ports
   * - 0 to 6
     - ``clk``
     - 1,678 each
     - ``scan_in[0..6]``, ``scan_out[0..6]``
   * - 7
     - ``hclk``
     - 73
     - ``scan_in[7]``, ``scan_out[7]``

- The chains are stitched by place after placement and again by clock leaf
  after the tree (``flow/scan.tcl``). Each chain begins
  and ends on a flop whose clock arrives near the mean of its clock's
  registers, since its first and last flops are port registers. At global
  route an end more than 15 ps from the port registers' mean is replaced by
  the nearest-to-mean flop of the 150 at that end (``flow/chain_ends.tcl``). The ASAP7
  scan flop has only an inverted output, so the chains invert. No chain
  ends on the first stage of a synchronizer.
- Shift mode (``constraints/shift.sdc``): both clocks at 10 ns and
  unrelated, ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1 and
  ``ahb_hresetn`` = 1 held by the tester; scan ports 0 to 2.0 ns in and out
  against their chain's clock, counted from the mean arrival; the
  functional ports keep their functional budgets.
- ``make scan-shift`` passes on all eight chains of both ECO databases.
  Shift-mode removal and hold are met.

Spare cells
-----------

Both outlines carry groups of spare cells in their base layers for a metal-only change. The plan and its
derivation are in the floorplan part of the specification (Spare cells).

- Where: 44 groups in the full outline and 39 in the narrow one, on a grid of 16.2 by 10.8 um east of the
  west edge of the last bank pair (register block, release path, window slots, lookup, sequencer) and of
  27.0 by 14.04 um in the datapath band west of it. None lies in the 10.8 um of pin rows along the south and
  east edges, in a bank channel or its mouth, or in the east strip of the full outline.
- Mix of a group (all LVT): three ``SDFHx1``, four ``AO22x1``, two ``NAND2x1``, two ``NOR2x1``, one
  ``INVx1``, one ``BUFx2``, one ``BUFx12f``, and one ``TIELOx1`` and one ``TIEHIx1``.
- Names: ``spare_gNN_CELL`` (for example ``spare_g07_flop1``), with tie nets ``spare_gNN_lo`` and
  ``spare_gNN_hi``.
- Ties: NAND inputs on the group's high net, every other input on its low net. The flops' ``D``, ``SI``
  and ``SE`` are low, so they are in functional mode and on no scan chain. Outputs are open.
- Clocks: each spare flop's ``CLK`` is on a leaf of the ``clk`` tree, balanced with the other ungated
  registers.
- Every spare cell is fixed (``FIRM``). Gates and tie cells are ``dont_touch``.

A metal-only change uses them as follows:

1. Pick groups near the logic that the change connects to, flops first.
2. For each input that the change drives, disconnect it from the tie net and connect it to its new net. The
   other inputs of the cell stay tied.
3. Connect the outputs, and leave unused cells as they are.
4. Route the changed nets with the base layers held: incremental global route, the touched nets' wires
   destroyed, detailed route, then the sign-off run with a ``[frozen]`` table that keeps ``base_layers``
   and the pins against this release's routed database.

Views
-----

``make views`` (full) and ``make views-narrow`` (``flow/views.mk``) write
the hand-off views into ``build/views/full`` and ``build/views/narrow``
from the ECO databases. The views of release 1.5 were built in a work tree
from the seventeenth run's part C ECO databases, with no error
(runs/release_1_5.rst).

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``tile_cache.gds``
     - layout (the ECO stage's ``6_final.gds``)
   * - ``tile_cache.lef``
     - abstract LEF: pins, M8 supply pins, obstructions M1 to M8
   * - ``tile_cache_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models (``write_timing_model``) at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), each in its own OpenROAD
       session with that corner alone, functional mode, routed parasitics
   * - ``tile_cache.v``
     - final netlist
   * - ``tile_cache.spef``
     - parasitics of the ECO database
   * - ``tile_cache_func.sdc``, ``tile_cache_shift.sdc``
     - the constraints of each mode, resolved on the routed block
       (``write_sdc``), with every reference pin, cell list and case
       analysis written out by name

- The routed databases are
  ``build/flow/results/asap7/tile_cache/eco/6_final.odb`` (full) and
  ``build/flow_narrow/results/asap7/tile_cache/eco/6_final.odb`` (narrow).
- The constraints are ``constraints/func.sdc`` (functional mode) and
  ``constraints/shift.sdc`` (shift mode).
- The written SDCs stand alone. The project's constraints use a helper of
  the sign-off command (``at_mean_arrival``) and the flow's variables, so
  ``make views`` reads each mode on the routed database with the extracted
  parasitics and writes it back resolved. The port budgets then count from
  a named register's clock pin (``-reference_pin``). The target fails if a
  written SDC still sources a file or names a tool's folder.
- The Liberty ``area`` (22,794.9 um2 full, 22,634.4 um2 narrow, release 1.5) is the sum
  of the instances' areas, not the footprint; place by the LEF's ``SIZE``.
- Every Liberty arc through an SRAM rests on the typical-only SRAM views
  (derated by 10% in the constraints) and is an estimate. The Liberty
  views cover functional mode only.

Estimates
---------

- Every timing figure through an SRAM, at every corner, and so the setup
  and hold figures and the Liberty arcs that pass one: the SRAMs have a
  typical view only.
- Power (95.9 mW full, 95.4 mW narrow, at TT) and so the IR drop (0.83%): the SRAM
  power is the typical views' plus the ``macro_mw`` planning figures.

Open items
----------

``signoff/pending`` lists the misses of the latest sign-off run, which the
README (Open items) names with its run together with what else stays open.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup and hold margin
     - setup +10.68 ps (full) and +2.03 ps (narrow) at SS, hold +5.13 ps
       and +5.77 ps at FF, all through or near an SRAM or on the main
       reset's fan-out, and so estimates or thin; a chip-level analysis
       that is a few ps worse than the block alone will miss
     - seventeenth
   * - size (plan about 50,000)
     - 63,801 cells after synthesis, 56,886 logic cells, about 28% over the
       plan at the smallest ``WINDOWS`` (doc/spec.rst, Size)
     - seventeenth
   * - main reset fan-out to the clock gate enables
     - not a failing path, but the narrow outline's worst setup path
       (+2.03 ps); a registered copy of the reset near each unit (one more
       cycle of reset) is not built
     - seventeenth
   * - release port
     - one release every three cycles (a 6x6 window that releases nine
       tiles needs 27 of its 36 cycles)
     - design (doc/interface.rst)
