Tenth run: routed repair in the ECO stage, SRAM clock bound, TT clock slew
=========================================================================

Flow changes after release 1.1, each for a miss of the ninth run (runs/routed_ninth.rst), judged on the
ninth run's databases (runs/eco_routed.rst) or at global route, and then built by ``make signoff`` from a
clean clone. The RTL and the synthesized netlist are those of release 1.1 (RTL 59813a9).

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - ea7a6a4
     - ``flow/global_route_post.tcl``: a second slew repair without margin where the first one's
       legalization left pins over the limit.
   * - 24d6889
     - ``flow/clock_repair.tcl``: an SRAM clocked early for its reads is aimed no earlier than 55 ps before
       the registers' mean, against the 60 ps design target of ``make clock-report`` (data bank 7 ended at
       -63.3 ps in the ninth run).
   * - d575611, 25db1f6
     - ``flow/eco.tcl``: clock drivers to SLVT where a register clock pin is over 59 ps at TT (the typical
       corner loaded with the routed extraction); then a repair on the routed database, slew and
       capacitance, a buffer for the far loads of each net the repair leaves over the limit, setup and
       hold, with every other cell locked and only the changed nets routed again; a route that stops on a
       net that the router names is run again with it.
   * - e3a5e98
     - ``flow/eco.tcl``: the VT swaps walk each path from its start. OpenROAD lists a path's pins from the
       endpoint back, so the swaps of every run up to the ninth took only capture and launching flops to
       SLVT, never a cell of the data path. ``flow/eco_vt.tcl``: a last VT touch-up on the ECO stage's
       extraction of its own database, in a session of its own (``make eco-touchup``).
   * - cd0979d
     - ``flow/eco.tcl``: a pin without access point (DRT-1231) frees its neighbours' nets within 2 um as
       well; six attempts; if the route still stops, the stage keeps the database as its VT swaps left it.
   * - cf4a8f2
     - ``flow/eco.tcl``: a register clock pin still over the target after its driver's swap gets a clock
       buffer of its own beside it.

How the run went
----------------

``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 25db1f6 beside the
locked limits started at 02:19 with nothing else of size on the machine. It built both outlines from one
synthesized netlist through placement, tree, global and detailed route, and stopped at 04:29 (2 h 10 min) in
the full outline's ECO stage:

* Full outline: the ECO route stopped three times on DRT-1231 (a pin without access point), each time at
  another scan-enable or scan input pin (``g_slot[2].u_slot.g_entry[1].entry[55]/SE``,
  ``u_slot_table.slot[178].state_busy/SE``, ``slot[192].state_busy/SI``), on nets that ``repair_design``
  had buffered (10 BUFx16f among its 15 buffers), and the stage gave up with an error.
* Narrow outline: the route stopped twice the same way and its third attempt ran to the router's last
  pass, but with 617 markers left, which the stage did not check; make finished that outline's ECO stage.

The clone was then brought to later commits and, from the same routed databases, the ECO stage was run again
by make, with nothing else changed:

* Commit cf4a8f2 (04:35, full outline only): the VT swaps now walk each path from its start and took 174
  cells to SLVT (42 with the old walk), which brought setup from -26.7 ps to +1.2 ps before any repair. The
  route stopped on the same two pins as before, and its third attempt, with the nets of the cells within
  2 um of each named pin routed as well, ran all 64 passes with 1,645 markers (919 shorts) that no pass after
  the third touched. A route after a stop, in the same session, is therefore not sound; in the trials on the
  ninth run's databases, a second route after DRT-0206 had ended clean (runs/eco_routed.rst).
* Commit 069df08 (05:18, both outlines, ``ECO_ROUTED_REPAIR=0``): the stage routes once and keeps the
  swapped database after any stop or marker; the tenth run's databases, on which the route was known to stop,
  were run with the routed repair switched off. Each outline's ECO stage is then the VT swaps (with the new
  walk and the clock drivers at TT) and the touch-up, with every routed wire in place.

``make signoff-checks SIGNOFF_FLAGS=--record`` then ran the sign-off command and the own checks on both.
Synthesis, placement, tree, global and detailed route of both outlines are those of the 25db1f6 run. This
is therefore not one uninterrupted ``make signoff``.

Sign-off
--------

``signoff run --record`` on the tenth run's ECO databases (commit cc3f949 in the clone, which changes only
the open items and documents against 069df08):

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - ninth run (full / narrow)
   * - verdict
     - SIGNOFF FAIL: drc and routing (not on the open list at the run), electrical and clocks open
     - SIGNOFF OPEN: electrical
     - OPEN / FAIL
   * - setup at SS
     - +4.42 ps
     - +2.08 ps
     - -23.1 / -15.6 ps
   * - hold, worst of SS and FF
     - +0.95 ps
     - +0.31 ps
     - +0.17 / +0.35 ps
   * - signal slew at SS, limit 320 ps
     - 14 pins over, worst 332.3 ps (``_078736_/A1``)
     - 7 pins over, worst 345.5 ps (a staging clock gate clone's test enable)
     - 35 / 45 pins, 410 / 577 ps
   * - clock pin slew at TT, limit 60 ps
     - 60.83 ps on 1 pin (``g_bank[3].u_queue.entry_0[82]``)
     - met
     - 60.45 ps / met
   * - DRC and routing
     - M4.S.1 and the router's rules: 2 markers between VDD and the clock net
       ``clknet_0_u_write_path.u_wr_ingress.tile_clk`` at 153.90, 18.07 um on M4, in the wires of the
       flow's own route, which the ECO stage did not touch
     - met
     - met
   * - port register skew, limit 46.9 ps (own clock report at SS)
     - 33.7 ps
     - 23.4 ps
     - 24.6 / 30.2 ps
   * - SRAM clock pins (own design target 60 ps)
     - all within; data bank 7 at -39.7 ps
     - all within
     - data bank 7 at -63.3 ps (full)
   * - power at TT, estimate
     - 95.9 mW
     - 95.4 mW
     - 95.9 / 95.4 mW
   * - SLVT share (``make vt-share``)
     - 8.76%
     - 8.41%
     - 8.63 / 8.42%

The own checks pass in both outlines: scan shift through all 8 chains, the clock report, the SLVT share, and
(at the end of ``make signoff-checks``) the pin comparison (720 pins), the floorplan check (50.3% and 54.7%
at placement) and the reset simulation. The sign-off runs took 25 min (05:32 to 05:57), side by side.
Every figure through an SRAM rests on the typical-only SRAM views and is an estimate.

What is left
------------

* Signal slew: 14 and 7 pins just over the limit, which the ECO stage's routed repair buffered on its own
  figures (0 pins after its repair in both outlines) but could not route.
* The full outline's clock pin at 60.83 ps, whose own clock buffer (cf4a8f2) also needs the routed repair.
* The full outline's two M4 markers in the flow's route.
* The ECO route of the changed nets: DRT-1231 at scan-enable and scan input pins of nets that
  ``repair_design`` buffered, in both outlines of this run; no trial on the ninth run's databases met it
  on its first route. Its cause inside the router was not found.
