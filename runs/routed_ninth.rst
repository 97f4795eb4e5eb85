Ninth run: pocket, chain ends, late slew repair and clock gate swaps
====================================================================

Four flow changes after release 1.0, each for a cause read in the eighth run's routed databases
(runs/routed_eighth.rst), judged in a trial at global route of both outlines and on the eighth run's routed
databases, and then built by one ``make signoff`` from a clean clone. The RTL and the synthesized netlist are
those of release 1.0 (RTL 59813a9).

Causes read in the eighth run
-----------------------------

Read with OpenROAD on the eighth run's ECO databases and their extraction at SS, and on its global-route
database routed globally once more:

* **The pocket west of the chain memory.** The chain memory is narrower than the header column above it, so
  an 8.4 um wide, 39.7 um deep pocket stays between data bank 7 (x 164.14 um) and the chain memory
  (x 172.53 um), from y 65.04 to 104.78 um, open only to the south. No SRAM pin faces it. The placer put
  1,239 instances in a window of 33 x 50 um round it (x 150 to 183 um, y 60 to 110 um; 495 of them tap
  cells), among them 143 scan flops, staging words among them. Their clock gate clones, with one or two
  registers each, and the tree buffers below them were legalized partly in the pocket and partly at
  x = 183.0 um, the first free sites east of the macro column: in the full outline 8 clones and 3 tree
  buffers stood there, and 16 gated leaves ran between the two sides, round the chain memory, which blocks
  M1 to M4. Those leaves are the eighth run's clock slew misses (up to 144.6 ps in the full outline and
  152.0 ps in the narrow one at SS; 136.2 and 143.4 ps at TT on sign-off) and its worst signal slew pin, ``u_icg_c21/GCLK`` of bank 2's second staging word at 456 ps and the tree buffer
  behind it at 472 ps. Several of the worst signal slew nets were also driven from the pocket across the
  bank channels (``place15024``, a BUFx5 at 166.4, 84.8 um, 18 loads over 64 x 48 um).
* **Slew after the timing repair.** The global-route stage repairs slew before its timing repair, which then
  resized 229 cells and added 318 hold buffers in the full outline unchecked. Routed globally once more,
  that stage's database had 220 pins over the 320 ps limit at SS on the estimates. The routed slews of its
  40 worst sign-off slew pins were 1.05 to 1.87 times those estimates, most between 1.17 and 1.21, and a
  group of eight pins 1.8 times.
* **Chain ends.** Chain 6 ended on ``g_bank[1].u_queue.entry_1[123]``, late on a gated leaf (the full
  outline's only port register over the skew limit, 87.3 ps), and began on a staging word that missed hold
  on ``scan_in[6]`` by 7.3 ps at FF.
* **Clock gate enables.** Every setup miss under -14 ps in both outlines was a clock gate enable, whose clock
  pin arrives about 160 ps before the registers, early by the branch below the gate. The ECO stage left
  clock gates in their RVT view, whose enable setup time at SS is about 70 ps against 50 (LVT) and 43
  (SLVT) in the Liberty tables at the slews on those pins.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - fc6f3aa
     - ``flow/pocket.tcl`` (POST_TAPCELL_TCL) takes the pocket's 139 row segments and 278 tap cells out, so
       that no cell is placed there (doc/spec_floorplan.rst). A placement blockage was tried first: the
       detailed placer's row check refused the tap cells inside it (DPL-0033).
   * - 6ab11c8
     - ``flow/global_route_post.tcl`` (POST_GLOBAL_ROUTE_TCL) repairs slew and capacitance again after the
       stage's timing repair, with a margin of 20% from the ratios above, and then timing. The stage's
       legalization is retried with a reach of 100 by 60 um (``flow/global_route.tcl``), as the tree
       stage's already was.
   * - 77cede6
     - ``flow/scan.tcl``: after the tree, each chain begins and ends on the flop, among the 150 at that end
       of its order, whose clock arrival at SS is nearest the mean of its clock's registers.
   * - 207c709
     - ``flow/eco.tcl``: after the cell swaps, each clock gate whose enable misses setup takes its SLVT view,
       or its LVT view if the SLVT view breaks hold, one gate at a time.

Trial at global route
---------------------

The same synthesized netlist, placed, clocked and routed globally in both outlines with the first three
changes (4 threads each, two outlines side by side).

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - eighth run (full / narrow)
   * - tree stage after repair, setup / hold at SS (estimates)
     - +10.6 / +6.4 ps
     - -23.6 / +6.8 ps
     - +13.4 / -4.7 ps, +11.4 / -1.3 ps
   * - chain ends, clock arrival against the registers' mean (SS, placement estimate)
     - within 17 ps on every chain
     - within 17 ps
     - chain 6 ended 87.3 ps late (sign-off)
   * - slew pins over the limit after the stage's repair, on the estimates
     - 34
     - 23
     -
   * - after the slew repair (195 and 133 buffers), then after the timing repair that follows
     - 16, setup +12.4 ps, hold +7.0 ps (FF)
     - 5, setup +10.8 ps, hold +7.0 ps (FF)
     - +12.0 / +7.0 ps, +13.1 / -4.0 ps
   * - failed legalizations retried with the wider reach
     - none
     - 2 (largest move 32.2 um)
     -
   * - global route overflow
     - 0
     - 0
     - 0

In the narrow trial the first legalization after the stage's own slew repair failed on one AOI21 at the
north end of the channel between banks 6 and 7 (DPL-0036), and the retry placed it.

Clock gate swaps on the eighth run's routed databases
-----------------------------------------------------

The ECO stage with the clock gate swaps, run on the eighth run's routed databases and extraction (flow
extraction, SS; the eighth run's ECO stage on the same inputs gave the sign-off figures exactly):

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - setup after the eighth run's ECO stage
     - -31.8 ps
     - -39.7 ps
   * - failing clock gates, swapped
     - 19: 18 to SLVT, and one to LVT, whose SLVT view broke hold by 1.4 ps
     - 9, all to SLVT
   * - setup after the swaps, hold at SS / FF after the stage
     - -14.1 ps (TNS under 0.05 ns), +12.0 / +0.6 ps
     - -19.5 ps (TNS -0.1 ns), +6.8 / +0.1 ps

A first form without the LVT step kept that gate in RVT, and it stayed the full outline's worst endpoint at
-19.7 ps. With it, the full outline's worst endpoint is no longer a clock gate. The narrow outline's is a stage
gate clone already in SLVT (``u_stage_gate.u_icg_c22``), on the path from ``stage_data_bank`` through the
room check.

The closing run
---------------

``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 207c709 beside the
locked limits, started at 20:33 with nothing else of size on the machine, ended at 22:33 (2 h 0 min), with
exit status 1 for the full outline's own clock report. Both outlines were built from one synthesized netlist
in the one run. With the same inputs, the full outline repeated the trial's figures at global route exactly;
the narrow one, at 6 threads against the trial's 4, came out differently.

.. list-table::
   :header-rows: 1

   * - stage
     - full
     - narrow
   * - clock gates cloned / clones
     - 46 of 62 / 472
     - 52 of 62 / 436
   * - tree stage after repair, setup / hold at SS (estimates)
     - +10.6 / +6.4 ps
     - -23.6 / +6.8 ps
   * - global route: slew pins on the estimates after the stage's repair, after the late slew repair
     - 34, 16
     - 4, 27 (three legalizations, two in the stage and the late repair's first, retried with the wider reach, largest moves 28.7 to 32.9 um)
   * - global route after the late repair, setup WNS / hold at FF
     - +12.4 / +7.0 ps
     - +9.6 / +6.1 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 markers, 45 min, 13.7 GB
     - 0 markers, 45 min, 13.5 GB
   * - routed, flow extraction, setup WNS (TNS) / hold at SS and FF
     - -26.2 ps (-0.2 ns), -4.8 / -1.1 ps
     - -24.6 ps (-0.1 ns), +15.7 / -0.9 ps
   * - ECO stage: cell swaps, clock gates, hold swaps
     - 23 to SLVT, no clock gate failing, 2 to RVT
     - 3 to SLVT, no clock gate failing, 1 to RVT
   * - after the ECO stage, flow extraction
     - -23.1 ps (-0.1 ns), +8.0 / +0.2 ps
     - -15.6 ps (under -0.05 ns), +15.7 / +0.3 ps

No clock gate enable failed setup after routing in either outline, so the ECO stage's clock gate swaps had
nothing to do in this run; the pocket and the late repair had already removed those misses. The worst slack
still fell by 38.6 ps (full) and 34.2 ps (narrow) from global route to routing.

Sign-off
~~~~~~~~

``signoff run --record`` on both ECO databases: the full outline ends in SIGNOFF OPEN (slack, clocks and
electrical open), the narrow one in SIGNOFF FAIL: its slack and electrical are open, and its clocks passed,
which the pending list, naming clocks for both outlines (``tile_cache*:clocks``), turns into a failure
("nothing fails under the pending row: remove the row"). The row now names the full outline alone. Every
other check passed or was not applicable in both (lock, frozen in the narrow outline, DRC, LVS, routing, IR,
power, equivalence, bench, coverage, mutants, crossings, gate-level simulation, goals). runs/signoff.csv holds
the recorded figures. Figures are sign-off's, at SS unless named; every figure through an SRAM, and the power
and IR drop, rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
     - eighth run (full / narrow)
   * - setup
     - -23.1 ps, 8 endpoints, TNS -0.087 ns
     - -15.6 ps, 3 endpoints, TNS -0.035 ns
     - -31.8 / -39.7 ps
   * - hold
     - +0.17 ps at FF, met
     - +0.35 ps at FF, met
     - -7.3 / +0.2 ps
   * - signal slew over 320 ps
     - 35 pins, worst 410 ps
     - 45 pins, worst 577 ps
     - 112 / 69 pins, worst 472 / 374 ps
   * - capacitance
     - met (worst 13.5 fF against 23.0)
     - met
     - 1 pin over / 1 pin over
   * - clock pin slew at TT, limit 60 ps
     - 60.45 ps on 1 pin
     - 39.7 ps, met
     - 136.2 / 143.4 ps
   * - port register skew, limit 46.9 ps
     - 24.6 ps, met
     - 30.2 ps, met
     - 87.3 / 53.3 ps
   * - IR drop (estimate)
     - 0.83%
     - 0.83%
     - 0.83% / 0.83%
   * - power at TT (estimate)
     - 95.9 mW
     - 95.4 mW
     - 95.4 / 95.1 mW

* Setup: the full outline's worst endpoints are data bank 6's read ``rd_out[117]`` into a mask lane's
  ``count_groups`` registers (-23.1 ps; the SRAM pin drives 51 fF of wire, and the AND-OR behind it takes
  237 ps) and the halo queue's ``request_bank[6]`` into data bank 0's address (-13.4 ps). The narrow
  outline's is ``request_bank[1]`` into data bank 2's address (-15.6 ps).
* Clock slew: one pin at 60.45 ps at TT, ``g_bank[3].u_queue.entry_0[82]`` on a staging gated leaf (full).
* Signal slew: the full outline's worst pins are a pixel mask register's scan input (410 ps) and logic
  cells' inputs; the narrow outline's are the test enables of staging clock gate clones (577 ps), the
  ``scan_en`` net's far ends. Its slew pins on the estimates rose from 4 to 27 across the late repair, whose
  legalization was retried with the wider reach.

The own checks of ``make signoff``: scan shift through all 8 chains passes in both outlines, the four-state
reset simulation passes, the pin comparison passes (720 pins; south, north and west unchanged, east pins on
the new edge in the same order), the floorplan check passes (utilization 50.3% and 54.7% at placement), the
SLVT share is 8.63% and 8.42%, and the clock report passes in the narrow outline. In the full outline it fails
on one SRAM: data bank 7's clock pin is 63.3 ps before the registers' mean at SS against our design target of
60 ps; the tree stage clocked it early for its reads. Its port registers are within 29.4 ps of their mean.

What is left, and what would act on it
--------------------------------------

* Setup is now on SRAM reads and bank addresses, a few ps to 23 ps short, and rests on the typical-only
  SRAM views. A buffer at each SRAM read pin, or the register after it placed nearer the pin, would take the
  wire off the SRAM's output.
* The late slew repair's legalization moved cells up to 32.9 um in the narrow outline, which left more
  slew pins than it mended there. The staging clock gates' test enables need their own buffer tree, near the
  clones, rather than the far ends of one ``scan_en`` net.
* In the full outline, read on its ECO database after the run, several of the slew nets join cells deep in
  different bank channels: ``place13915``, a BUFx5 at (126.4, 61.0) um, drives 8 loads spread from x = 62.9
  to 188.9 um at y = 115 to 131 um, inside the channels, and ``place14490`` at (184.0, 85.9) um drives 8
  loads at x = 98 to 102 um. Logic kept near the mouths of the channels, or the channels kept for the
  banks' own pins, would shorten them.
* The full outline's clock slew miss is 0.45 ps on one staging leaf.
* Global route to routing still costs 34 to 39 ps of setup, more than the margins allow for.

After the run: a second slew repair, judged at global route
-----------------------------------------------------------

The narrow outline's slew pins on the estimates rose from 4 to 27 across the late slew repair, whose
legalization was retried with the wider reach and moved cells up to 32.9 um; nothing repaired the nets that
those moves stretched. ``flow/global_route_post.tcl`` now repairs slew and capacitance a second time, without
margin, when any pin is still over the limit after the first repair. Trial from the ninth run's tree-stage
databases (``4_cts.odb`` of both outlines, the global-route stage alone, run again):

.. list-table::
   :header-rows: 1

   * - figure, on the global route's estimates
     - full
     - narrow
   * - slew pins after the stage's repair
     - 34
     - 7
   * - after the first late repair (20% margin)
     - 16
     - 9 (its legalization retried with the wider reach)
   * - after the second late repair (no margin)
     - 1
     - 0 (its legalization retried too)
   * - after the timing repair that follows: setup WNS / hold at FF
     - +12.4 / +7.0 ps
     - +12.4 / +7.1 ps
   * - the ninth run at the same point
     - 16 pins, +12.4 / +7.0 ps
     - 27 pins, +9.6 / +6.1 ps

The narrow trial's stage repair left 7 pins against the run's 4, so it did not repeat the run up to the hook
exactly. The change has not been through detailed routing or sign-off: release 1.1 and the figures above
are from the flow without it (207c709).
