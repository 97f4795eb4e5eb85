ECO stage: routed repair with only the changed nets routed again
================================================================

The ECO stage of the ninth run swapped VT views only, so it could not reach the misses that need a new wire
or a larger driver: setup at -23.1 ps (full) and -15.6 ps (narrow), 35 and 45 pins over the 320 ps slew
limit at SS, and one clock pin at 60.45 ps at TT in the full outline. The earlier trials of a repair on the
routed database (runs/eco_repair.rst) routed every signal net again from a new global route, which lost
31 ps against the swaps alone, or stopped in the detailed router on a pin without access point (DRT-1231).

This record covers the trials that led to the stage of commits d575611 and 25db1f6. Each ran the stage on the ninth
run's routed databases (``base/6_1_fill.odb`` with the final report's SPEF, from the clone of commit
207c709), in a copy of its folders, at 6 threads, with the flow of commit ea7a6a4 and the trial's
``flow/eco.tcl``. The figures are the stage's own, on OpenROAD's extraction of the database it wrote, at
SS and FF; ``signoff run`` was not run on any database of this record.

What the stage does now
-----------------------

1. The VT swaps of the ninth run, unchanged: cells on failing setup paths to SLVT, clock gates whose enables
   miss setup to SLVT or LVT, cells on failing hold paths back to RVT. No wire moves.
2. Clock drivers at TT: the stage loads the typical corner as well and reads the routed extraction there.
   The driver of each clock net with a clock pin (register, clock gate or SRAM clock input) over 59 ps at
   TT takes its SLVT view, taken back if hold at SS or FF falls below zero and below what it was.
3. Repair: slew and capacitance (``repair_design``, 10% margin), a buffer halfway to the far loads of each
   net that the repair leaves over the limit, setup (5 ps margin) and hold (5 ps margin), all on the
   extraction, with placement estimates only for new or changed nets.
4. Legalization with every other cell locked, so that only added and resized cells move. A cell that only
   took another VT view in place keeps its wires.
5. Only the nets on an added, resized or moved cell, and nets whose pin count changed, lose their wires.
   They alone are routed globally (``grt::add_net_to_route``): every other net keeps the guides that its
   wires were routed in. Then the detailed route, antenna repair, fill and a new extraction.
6. A detailed route that stops on a net that the router names in the stage's log (DRT-0206, DRT-1231) is run
   again with that net routed as well, at most three times.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what was routed again
     - full outline
     - narrow outline
   * - 1
     - the changed nets, from a global route of every net
     - 58 cells changed, 120 nets; router 1,102 -> 70 -> 45 -> 1 markers, then stopped: DRT-0206
       (checkConnectivity) on nets ``_023087_`` and ``_024219_``
     - 69 cells, 139 nets; 770 -> 63 -> 35 -> 0 markers; extracted: setup +5.9 ps, hold +15.9 / +1.3 ps,
       4 slew pins
   * - 2
     - the changed nets, globally routed alone; every other net keeps its guides
     - the same stop on the same two nets
     - 772 -> 63 -> 35 -> 0 markers; the same figures as trial 1
   * - 3
     - as 2, and the signal nets of every cell within 1 um of a changed cell (in its row and the next)
     - 120 + 1,474 nets; 11,462 -> 565 -> ... -> 15 -> 0 markers; extracted: setup +4.8 ps (TNS 0), hold
       +13.9 / +0.6 ps, 3 slew pins, worst clock pin 58.33 ps at TT
     - 137 + 2,095 nets; stopped in the router's third pass on DRT-1231 at
       ``g_slot[0].u_slot.g_entry[0].entry[44]/SI``, a neighbour's pin; again with 1,462 more nets
       within 3 um: 17,943 -> 1,988 -> ... -> 0 markers; extracted: setup -6.3 ps, hold +17.5 / -2.8 ps,
       0 slew pins

   * - 4 (commit d575611)
     - the changed nets, globally routed alone; in-place VT swaps keep their wires; the named nets again
       after a stop
     - 57 cells, 113 nets; stopped on DRT-0206 at the same two nets; again with both: 0 markers;
       extracted: setup -6.9 ps, hold +14.1 / +5.0 ps, 0 slew pins, worst clock pin 58.34 ps at TT
     - not run

Before the route, both outlines repaired alike in every trial. Full: -23.1 ps after the swaps, 35 slew pins;
after ``repair_design`` 3; after setup repair +6.1 ps; after hold repair +14.3 / +5.1 ps. Narrow: -15.6 ps,
45 slew pins; 0; +6.5 ps (+5.4 ps in trial 3); +15.7 / +5.2 ps.

What the trials showed:

* Routing only the changed nets keeps the timing of everything else: the narrow outline came out at
  +5.9 ps against +6.5 ps on the repair's own figures, and the full one (trial 3) at +4.8 against +6.1.
  Trial 4's full outline came out at -6.9 ps against +6.1: its worst path is data bank 6's ``rd_out[117]``
  (51.2 fF, 189 ps of wire to its AND-OR at the west edge) through a buffer that setup repair added, whose
  new 18 fF net read 27 ps of wire and 85 ps of slew once routed. The repair's placement estimate of a new
  net is its weak point, which the slack margin of 5 ps did not cover.
* A second route in the same session, with the two named nets routed as well, ended with no marker here.
  In the tenth run it did not: after stops on DRT-1231 the later routes of the session ended with 617 and
  1,645 markers that no pass touched (runs/routed_tenth.rst), and the stage now routes once.
* The two broken nets of the full outline's trials 1 and 2 are untouched nets beside changed cells:
  ``_023087_`` (an AO22x1 at 22.36, 88.56 um) lies one row above an AO22x1 that setup repair took from RVT
  to SLVT in place, whose nets were routed again, and ``_024219_`` beside a buffer that setup repair added
  (``rebuffer18157`` at 22.68, 95.04 um). The stage now keeps the wires of a cell that only changed its VT
  view in place, and routes a net that the router names as broken again.
* Routing every neighbour's nets as well is not the cure. It gave the router ten times the markers to
  repair and stopped the narrow outline on a neighbour's pin (DRT-1231); grown to 3 um, 3,694 nets routed
  again took setup from +5.4 ps on the repair's figures to -6.3 ps once extracted, and hold at FF to
  -2.8 ps. The stage therefore routes only the changed nets, and nets that the router names.
* The three slew pins left in the full outline are one net, ``_007004_``: a staging word's QN (an SDFHx1 at
  143.6, 89.9 um) drives an AND2 beside it and a pixel mask register's scan input 39.5 um east, round the
  chain memory, at 409 ps. ``repair_design`` left it (scan flops are outside its cell list, and the
  placement estimate of the net is short). A trial of the repair alone on the same database, with the
  stage's buffer for far loads, put one BUFx4f at 164.2, 90.6 um for that load and left no pin over the
  limit on the extraction and estimates (not routed).
* Clock pin slew at TT: the full outline's one pin over the limit, ``g_bank[3].u_queue.entry_0[82]/CLK``,
  read 60.45 ps in the stage, as in sign-off. Its driver, the repeater ``wire15726`` (BUFx6f) 39 um away,
  took its SLVT view, and the pin then read 58.2 ps. Read over clock gates' and SRAMs' clock inputs as well,
  the narrow outline had pins at 60.2 to 89.2 ps at TT, where sign-off's clock check passed that outline at
  39.7 ps on its register clock pins; the stage therefore reads register clock pins only (commit 25db1f6),
  and then gives 60.45 and 39.72 ps, sign-off's figures, and swaps no driver in the narrow outline.

In the tenth run's own databases the route of the changed nets stopped on DRT-1231 in both outlines, at
scan-enable and scan input pins of nets that ``repair_design`` had buffered (runs/routed_tenth.rst); no
trial here met that stop on its first route, and its cause inside the router was not found.

Not run: ``signoff run`` on any database of this record; the narrow outline with the stage of trial 4.
