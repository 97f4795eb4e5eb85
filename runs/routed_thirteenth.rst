Thirteenth run: both outlines with the repeatable legalization
==============================================================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit db7583d beside
the locked limits, with nothing run by hand in between. The RTL, constraints and flow are those of the
twelfth run (runs/routed_twelfth.rst) but for one change: every legalization of the tree stage and of the
global-route stage reaches 100 by 60 um from its first pass, so that no search fails and the legalizer's
rip-up step, which does not repeat from run to run, never runs (runs/narrow_repeat.rst).

It ran from 18:39 to 22:03 (3 h 24 min) and ended with make's exit status 0::

    SIGNOFF PASS tile_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile_cache_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run was given ``--record``; it wrote runs/signoff.csv, which is
committed with this record. Lock passed in both outlines. Three trials of the tree and global-route stages
(runs/narrow_repeat.rst) ran beside the run's first 40 minutes; nothing else ran beside it.

.. list-table::
   :header-rows: 1

   * - step
     - full
     - narrow
   * - synthesis to the end of detailed routing and the base report
     - 18:39 to 20:08
     - 18:39 to 20:02
   * - ECO stage: VT swaps, repair on the routed database, route of every net from its guides
     - to 20:58, 49 cells, 97 nets
     - to 20:52, 44 cells, 88 nets
   * - VT touch-up on the extraction of the result
     - 7 cells to SLVT
     - 6 cells to SLVT, setup +0.4 to +7.6 ps on the stage's extraction
   * - check against the power grid (``flow/eco_markers.tcl``)
     - 20:59 to 21:36, three sessions, the same nets as in the twelfth run
     - one session, no net with a marker
   * - sign-off command and own checks, side by side
     - 21:40 to 22:03
     - 21:40 to 22:03

Repeat
------

The full outline repeated the twelfth run: its tree-stage database equals the twelfth run's instance for
instance and net for net, its route guides are the same file, its base report's log equals the twelfth
run's but for times and paths, and every sign-off figure equals the twelfth run's but the bench's time in
the simulator. The wider reach changed nothing there, since no legalization of the full outline had failed.

The narrow outline's tree-stage database and route guides equal those of two trial runs of the same stages
made beside it at 4 threads (runs/narrow_repeat.rst): three runs, at two thread counts, came out the same
through global routing. No legalization failed in either outline. From the tree stage on the narrow outline
differs from the twelfth run, which took the legalizer's failure path there: the tree stage placed 9 cells
otherwise, and the ECO stage changed 44 cells against 53.

The marker that the twelfth run's check against the power grid read at data bank 4's ``wd_in[5]`` did not
occur: the check found no net with a marker in the narrow outline.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - twelfth run (full / narrow)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - PASS / PASS
   * - setup at SS
     - +3.96 ps
     - +7.64 ps
     - +3.96 / +3.92 ps
   * - hold, worst of SS, TT and FF
     - +3.77 ps (FF)
     - +4.03 ps (FF)
     - +3.77 / +4.44 ps
   * - signal slew at SS, limit 320 ps
     - 317.7 ps worst, none over
     - 301.0 ps worst, none over
     - 317.7 / 290.2 ps
   * - clock pin slew at TT, limit 60 ps
     - 25.9 ps
     - 33.9 ps
     - 25.9 / 32.8 ps
   * - port register skew on ``clk`` at SS, limit 46.9 ps (sign-off)
     - 30.8 ps
     - 27.7 ps
     - 30.8 / 29.4 ps
   * - port register skew on ``clk`` at SS (own clock report)
     - 33.7 ps
     - 23.9 ps
     - 33.7 / 23.6 ps
   * - static IR drop, VDD and VSS, limit 2.5%
     - 0.83% and 0.73%
     - 0.83% and 0.73%
     - the same
   * - power at TT, workload, estimate
     - 95.9 mW
     - 95.4 mW
     - the same
   * - DRC, LVS, routing, antennas
     - pass; antenna not applicable (the kit has no antenna rules)
     - the same; frozen passes
     - the same
   * - signal wire length
     - 819,362 um
     - 764,313 um
     - 819,362 / 762,359 um
   * - SLVT share (``make vt-share``)
     - 8.76% of 69,438 cells
     - 8.41% of 68,287 cells
     - 8.76 / 8.46%
   * - utilization at placement and after the ECO stage
     - 50.3% and 55.8%
     - 54.7% and 60.0%
     - the same

The setup paths at SS: in the full outline data bank 6's ``rd_out[0]`` into a mask lane's
``count_groups[2]``, as before; in the narrow one lane 0's ``request_valid`` into data bank 4's ``addr_in[2]``.
Hold at FF: in the narrow outline the release port's ``rl_tile_y[6]`` into the release path's ``tile_y[6]``.
Every figure through an SRAM rests on the typical-only SRAM views and is an estimate.

The own checks all passed in both outlines: scan shift through all 8 chains (7 of 1,678 flops on ``clk``, 73
on ``hclk``), the clock report at SS and FF (port registers and SRAM clock pins), the SLVT share, the pin
comparison (720 pins, south, north and west unchanged, east pins on the new edge in the same order), the
floorplan check and the four-state reset simulation (7 controls).

What is left
------------

* Setup and hold margins are 4 to 8 ps. A chip-level analysis that reads hold a few ps worse than the block
  alone would miss.
* The narrow outline's detailed routing and ECO stage were run once with the change; the repeat through
  global routing is shown, the rest rests on the full outline's repeats.
* The check against the power grid still takes three sessions in the full outline (37 min).
