Eighth run: the closing run
===========================

``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit c5f723b beside the
locked limits, started at 15:52 with nothing else of size on the machine. It carries the calibrated wire RC
and margins (runs/correlation.rst), the port register buffers (runs/clock_tree_ports.rst), the SRAM clock
taps set by their own paths (runs/sram_clock_skew.rst) and the ECO stage of VT swaps alone
(runs/eco_repair.rst). Both outlines were built from one synthesized netlist in the one run.

Two earlier starts were stopped by hand before their routes, at 33be93f (whose ECO stage routed the repaired
block again, which runs/eco_repair.rst shows to lose 31 ps) and at 4ac1651 (before the SRAM clock change).
Neither reached a result that is used here.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - full
     - narrow
   * - after the tree stage's repair, setup / hold at SS (estimates)
     - +13.4 / -4.7 ps
     - +11.4 / -1.3 ps
   * - global route after repair, setup WNS / hold
     - +12.0 / +7.0 ps (318 hold buffers)
     - +13.1 / -4.0 ps (10 hold buffers)
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 markers, 47 min, 14.0 GB
     - 0 markers, 50 min, 13.4 GB
   * - routed, flow extraction, setup WNS (TNS) / hold at SS and FF
     - -31.8 ps (-0.8 ns), -0.4 / +0.6 ps
     - -39.7 ps (-0.3 ns), -1.2 / -8.1 ps
   * - ECO stage: swaps
     - 98 cells to SLVT, 1 to RVT
     - 20 cells to SLVT, 30 to RVT
   * - after the ECO stage, flow extraction
     - -31.8 ps (-0.29 ns), +12.0 / +0.6 ps
     - -39.7 ps (-0.24 ns), +6.8 / +0.2 ps

Against the seventh run, the narrow outline's routed setup went from -106.4 to -39.7 ps and its TNS from
-5.1 to -0.24 ns. The full outline's WNS stayed at -31.8 ps while its TNS fell from -0.5 to -0.29 ns. The
whole run took under three hours to the end of the ECO stage, without other work beside it.

The worst paths after routing
-----------------------------

Read on the ECO databases with their final extraction at SS (OpenROAD, both corners loaded), the worst
endpoints of both outlines are clock gate enables, where the gate's clock pin is early by the branch below
it (doc/spec.rst, Clock tree) and the enable net fans out to every clone of the gate.

* Full outline, 24 endpoints under 0 ps: 20 are staging queue gate enables of banks 0 and 2, all from the
  main reset's second stage (``u_main_reset.stage2``), which sits behind eight delay buffers at 501 ps. The
  reset runs through a 42-load buffer (104 ps) and a NAND into a rebuffered net to the gate clones
  (``g_bank[0].u_queue.u_entry_0_gate.u_icg*/ENA``, -31.8 ps). This is the path of the fifth run's narrow
  outline, and the registered reset copy near each unit named in the README would cut it. The rest are
  bank 1's write data from the staging read pointer (-14.1 ps) and one bank 3 address bit (-5.8 ps).
* Narrow outline, 21 endpoints: 11 are the stage gate clones' enables (``u_stage_gate.u_icg_c*/ENA``,
  -39.7 ps) from ``stage_data_bank[4]``, whose SDFHx2 drives six loads at 171 ps of slew, through seven gates
  to an OR2x6 and two BUFx16f repeaters (87 and 124 ps) that carry the enable to the clones across the
  core. The others are the output stage's ``first`` word from its beat count (-13.2 ps).

The worst slack fell by 44 ps (full) and 53 ps (narrow) from global route to routing, far more than the
11 ps that runs/correlation.rst measured on the worst 200 paths. We did not compare these paths' estimates
with their extraction net by net. Both are long, rebuffered enable nets to gate clones spread over the core.

Sign-off
--------

``signoff run --record`` on both ECO databases ended in SIGNOFF OPEN in both outlines, with slack, clocks and
electrical open and every other check passed or not applicable (lock, frozen in the narrow outline, DRC,
LVS, routing, IR, power, equivalence, bench, coverage, mutants, crossings, gate-level simulation, goals).
runs/signoff.csv holds the recorded figures. The figures below are sign-off's, at SS unless named. Every
figure through an SRAM, and the power and IR drop, rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
     - sixth run (full / narrow)
   * - setup
     - -31.8 ps, 25 endpoints, TNS -0.29 ns
     - -39.7 ps, 21 endpoints, TNS -0.24 ns
     - -63.1 / -57.9 ps
   * - hold
     - -7.3 ps at FF on ``scan_in[6]``
     - +0.2 ps, met
     - -7.1 / -18.3 ps
   * - signal slew over 320 ps
     - 112 pins, worst 472 ps
     - 69 pins, worst 374 ps
     - 295 / 330 pins
   * - capacitance
     - 1 pin, 23.14 fF against 23.04
     - 1 pin at TT and FF, 23.05 fF
     - met / met
   * - clock pin slew at TT, limit 60 ps
     - 136.2 ps on 8 pins
     - 143.4 ps on 1 pin
     - 62.7 / 134.5 ps
   * - port register skew, limit 46.9 ps
     - 87.3 ps, 1 of 883 registers
     - 53.3 ps, 1 of 884 registers
     - 44.9 / 57.9 ps
   * - IR drop (estimate)
     - 0.83%
     - 0.83%
     - 0.83% / 0.83%
   * - power at TT (estimate)
     - 95.4 mW
     - 95.1 mW
     - 95.1 / 95.1 mW
   * - die area
     - 33,051 um2
     - 31,353 um2 (goal 31,400)
     -

The clock misses and the worst slew pin of the full outline share one cause: the gated leaves of the
staging queues (``g_bank[1].u_queue.entry_1``, ``g_bank[2].u_queue.entry_1``, ``g_bank[5].u_queue.entry_0``),
whose clock gate clones drive long leaf nets. The one port register over the skew limit in each outline is the
last flop of scan chain 6, a staging word register of ``g_bank[1].u_queue.entry_1`` that drives
``scan_out[6]``, late at the end of its slow leaf. Every port register of the functional interfaces is
within the limit. The narrow outline's worst slew pins
are the test enables of the data path's clock gates.

The own checks of ``make signoff``:

* scan shift through all 8 chains passes in both outlines, the four-state reset simulation passes, the pin
  comparison passes (720 pins, south, north and west unchanged, east pins on the new edge in the same order,
  the same table as doc/pin_compare.csv), the floorplan check passes (utilization 50.3% and 54.7% at
  placement), and the SLVT share is 8.66% and 8.32%;
* the clock report fails in both outlines: the staging word register above at 97.1 ps (full) and 57.7 ps
  (narrow) from the port registers' mean, and SRAM clock pins up to 68.5 ps after the registers' mean
  against our design target of 60 ps (data bank 1 in the full outline, data banks 2 and 3 and the chain
  SRAM in the narrow one). These SRAMs are late, which the SRAM clock change does not touch.

``make signoff`` ended with exit status 1 for the clock report, at 18:00, 2 h 8 min after its start.

What is left, and what would act on it
--------------------------------------

* Setup in both outlines is on clock gate clone enables. The full outline's reset path is the one the
  registered reset copy per unit would cut (one more cycle of reset, an RTL change with this report as its
  reason). The narrow outline's enable needs a register copy of ``stage_data_bank`` near each group of gate
  clones, or fewer, nearer clones.
* The port register skew misses would go if scan chain 6 ended on a register of an ungated leaf; the chain
  stitching after the tree (``flow/scan.tcl``) does not yet weigh a chain end's clock arrival.
* The staging queues' gated leaves carry the clock slew, port skew and worst slew misses in the full
  outline. Their gate clones are split by place at 45 um, which still leaves leaf nets long enough to
  break the slew limit once routed.
* The scan input hold miss of 7.3 ps at FF (full) is the same pin as in the sixth run, and the ECO stage's RVT
  swaps did not mend it.
