Eleventh run: the ECO route from kept guides, and the check against the power grid
=================================================================================

The tenth run (runs/routed_tenth.rst) left three kinds of miss, all in what the ECO stage could not finish.
Its routed repair cleared slew and the clock pin on its own figures, but the detailed route of the changed
nets stopped on pins without access point (DRT-1231) in both outlines, so the stage kept its VT swaps alone:
14 and 7 pins over the 320 ps slew limit, one clock pin at 60.83 ps at TT, and, in the full outline, two M4
markers between VDD and a clock net in the flow's own route. The RTL and the synthesized netlist are those of
release 1.1 (RTL 59813a9).

Causes
------

* DRT-1231. The router, asked to route only some nets with the other wires in place, rips up neighbours where
  it finds a conflict and then needs access points on their pins, which it has not computed. A trial on the
  tenth run's base database, with only the clock net below routed again and nothing else changed, stopped the
  same way, on ``g_slot[2].u_slot.g_entry[1].entry[55]/SE``, the tenth run's first stop; a second session with
  that pin's net routed as well stopped on ``slot[178].state_busy/SE``, its second. Both nets are scan enable
  buffer nets of about 100 pins. The stop has nothing to do with the repair.
* The markers. ``drt::check_drc`` on the tenth run's ``5_route.odb`` shows them before any ECO: a min-area
  patch that the router adds at the west end of the M4 wire of ``clknet_0_u_write_path.u_wr_ingress.tile_clk``
  (``RECT ( -78 -12 -53 12 )`` at the via at 153.981, 18.060 um) ends at 153.903 um, 1 nm inside the
  end-of-line keep-out of a VDD via pad on M4. The router's own count after its last pass was 0, so the
  patch comes after it. The same check over the whole block marks 427 more places, all between signal shapes
  at the check's tile edges and none of them found by sign-off, and none other against VDD or VSS.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ad2fe83
     - ``flow/eco.tcl``: after the repair, only the changed nets get a new global route and every other net
       keeps its guides, as before; the detailed route then starts with every signal and clock wire removed,
       so every pin gets its access points.
   * - 09abd79, d06a275
     - ``flow/eco_markers.tcl``: after the touch-up, the ECO database is checked with ``drt::check_drc``, and
       each net with a marker against VDD or VSS loses its wires and is routed again with every other wire in
       place, in a session of its own, written only if that route ends clean. A session that stops on
       DRT-1231 names the pin's net, and make starts another with that net routed as well, up to four.
   * - 139de82
     - ``signoff/pending`` emptied, comments and documents only.

Trial on the tenth run's databases
----------------------------------

The full outline's ECO stage of commit ad2fe83 ran on the tenth run's routed databases at 4 threads (07:00
to 08:14). It changed 49 cells (29 hold buffers, 15 slew buffers from ``repair_design``, 2 long-net buffers,
2 setup buffers and the clock pin's own buffer) and routed all 70,034 nets in detail from their guides in
59 min, from 39,965 markers to 0 in six passes. On its own extraction: setup +0.9 ps after the route and
+4.0 ps after the touch-up (+6.7 ps estimated before the route), hold +19.1 / +3.4 ps, no slew or
capacitance violation. The M4 patch came back in the same place, so the route from the same guides repeats
it, which the check of d06a275 is for. A second trial with ``-clean_patches`` on the detailed route was
ended by the kernel for memory at its third pass and gave no figure.

How the run went
----------------

``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit d06a275 beside the
locked limits ran from 07:44 to 11:34 (3 h 50 min) with nothing else of size beside it except the trials
above, and stopped only at its end, because ``signoff run`` failed both outlines on the open-item rows: under
each of them nothing failed any more. Everything up to the ECO stage equals the tenth run: the ECO stage of
the full outline changed the same 49 cells and its route passed through the same marker counts as the
trial.

* Full outline: the ECO stage 09:22 to 10:16, the touch-up 7 cells to SLVT, then the check against the power
  grid in three sessions (10:18 to 11:02). The first found the M4 patch on the clock net and stopped on
  DRT-1231 at pins of ``net15554`` and ``net15379``, the second on one of ``net15421``, and the third routed
  the four nets clean and found no marker against VDD or VSS.
* Narrow outline: the ECO stage 09:15 to 10:10 changed 34 cells, the touch-up none, and the check found no
  marker.

The clone was then brought to commit 139de82, which empties the open items and changes nothing else, and
``make signoff-checks SIGNOFF_FLAGS=--record`` ran the sign-off command and the own checks again on the same
databases.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - tenth run (full / narrow)
   * - verdict at d06a275 (with the tenth run's open items)
     - SIGNOFF FAIL: electrical, clocks, drc and routing, each only for a row under which nothing fails
     - SIGNOFF FAIL: electrical, only for its row
     - FAIL / OPEN
   * - verdict at 139de82 (no open items), same databases
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     -
   * - static IR drop, limit 2.5%
     - 0.83%
     - 0.83%
     - 0.83 / 0.83% (ninth run)
   * - setup at SS
     - +3.96 ps
     - +4.16 ps
     - +4.42 / +2.08 ps
   * - hold, worst of SS and FF
     - +3.77 ps
     - +3.58 ps
     - +0.95 / +0.31 ps
   * - signal slew at SS, limit 320 ps
     - met
     - met
     - 14 / 7 pins over
   * - clock pin slew at TT, limit 60 ps
     - met
     - met
     - 60.83 ps / met
   * - DRC and routing
     - met
     - met
     - 2 markers / met
   * - port register skew, limit 46.9 ps (own clock report at SS)
     - 33.7 ps
     - 25.5 ps
     - 33.7 / 23.4 ps
   * - SRAM clock pins (own design target 60 ps)
     - all within
     - all within
     - all within
   * - power at TT, estimate
     - 95.9 mW
     - 95.4 mW
     - 95.9 / 95.4 mW
   * - SLVT share (``make vt-share``)
     - 8.76%
     - 8.45%
     - 8.76 / 8.41%

The figures are those of 139de82's checks, which equal the run's own to the last digit. The own checks
passed in both outlines, in the run and again at 139de82: scan shift through all 8 chains, the clock report,
the SLVT share, the pin comparison (720 pins), the floorplan check and the reset simulation. The checks at
139de82 took 29 min (11:34 to 12:03), side by side, and wrote runs/signoff.csv. Every figure through
an SRAM rests on the typical-only SRAM views and is an estimate.

What is left
------------

* The sign-off verdicts at commit 139de82 come from a second ``make signoff-checks`` on the run's databases,
  not from the run itself; one uninterrupted ``make signoff`` at that commit is still to be run. The flow
  before the ECO stage repeated the tenth run exactly, so the same databases are expected.
* The check against the power grid took three sessions (44 min) and about 21 GB each. Its stops come from the
  router, not from the nets it was given.
* ``-clean_patches``, which might keep the router from leaving the patch at all, is untried.
* The ECO stage's own clock pin figure after the route (25.93 ps full, 39.15 ps narrow) is below what
  sign-off read before it, and was not compared with sign-off's.
