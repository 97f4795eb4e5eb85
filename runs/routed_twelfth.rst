Twelfth run: the closing run
============================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 18d092c beside
the locked limits, with nothing run by hand in between and nothing of size beside it. The design and flow are
those of the eleventh run (runs/routed_eleventh.rst): the commits since d06a275 change only comments,
documents, run records and the list of open items, which is empty. The RTL and the synthesized netlist are
those of release 1.1 (RTL 59813a9).

It ran from 12:47 to 16:40 (3 h 53 min) and ended with make's exit status 0::

    SIGNOFF PASS tile_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile_cache_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run was given ``--record``; it wrote runs/signoff.csv, which is
committed with this record. Lock passed in both outlines.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - step
     - full
     - narrow
   * - synthesis to the end of detailed routing and the base report
     - 12:47 to 14:29
     - 12:47 to 14:20
   * - ECO stage: VT swaps, repair on the routed database, route of every net from its guides
     - 14:30 to 15:29, 49 cells, 97 nets
     - 14:21 to 15:20, 53 cells, 106 nets
   * - VT touch-up on the extraction of the result
     - 7 cells to SLVT, setup +0.9 to +4.0 ps
     - 7 cells to SLVT, setup -2.0 to +3.9 ps
   * - check against the power grid (``flow/eco_markers.tcl``)
     - 15:30 to 16:08, three sessions
     - 15:21 to 15:35, one session
   * - sign-off command and own checks, side by side
     - 16:11 to 16:40
     - 16:11 to 16:40

The full outline repeated the eleventh run: its stage logs agree line for line up to the ECO stage, the ECO
stage changed the same 49 cells, the check against the power grid took the same three sessions on the same
nets, and every sign-off figure equals the eleventh run's.

The narrow outline did not repeat it. Its logs agree up to the legalization after the tree stage's hold
repair, where one cell found no site in the first pass (DPL-0036) and the stage retried with a wider reach,
as it did in the eleventh run; but the cell that failed was another staging word flop
(``g_bank[2].u_queue.entry_0[90]`` against ``entry_1[89]``), and the retry moved cells by 12.1 um in total
against 67.7 um. Everything after that differs a little: before the ECO stage the narrow outline's own
extraction read setup -24.9 ps and 15 slew pins (eleventh: -12.4 ps and none), and the ECO stage repaired
both. The thread count was the same (6), and the cause of the different first pass was not found. The full
outline's legalizations did not diverge.

In the narrow outline the check against the power grid found one net, ``net11309`` into data bank 4's
``wd_in[5]``, with an M4 spacing marker against VSS and a short against the SRAM at the pin, where the wire
runs 20 nm east of the pin to its via. Routed again, the net took the same shape and the same marker, and
the script wrote the database, since the router's own count was 0. The sign-off deck found nothing there:
drc and routing passed. We read that marker as one of ``drt::check_drc``'s own, against the SRAM abstract's
shapes round its pin; it was not checked further.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - eleventh run (full / narrow)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - PASS / PASS (checks at 139de82)
   * - setup at SS
     - +3.96 ps
     - +3.92 ps
     - +3.96 / +4.16 ps
   * - hold, worst of SS, TT and FF
     - +3.77 ps (FF)
     - +4.44 ps (FF)
     - +3.77 / +3.58 ps
   * - signal slew at SS, limit 320 ps
     - 317.7 ps worst, none over
     - 290.2 ps worst, none over
     - none over
   * - clock pin slew at TT, limit 60 ps
     - 25.9 ps
     - 32.8 ps
     - 25.9 / 39.1 ps
   * - port register skew on ``clk`` at SS, limit 46.9 ps (sign-off)
     - 30.8 ps
     - 29.4 ps
     - 30.8 / 27.4 ps
   * - port register skew on ``clk`` at SS (own clock report)
     - 33.7 ps
     - 23.6 ps
     - 33.7 / 25.5 ps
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
     - the same
     - the same
   * - signal wire length
     - 819,362 um
     - 762,359 um
     - 819,362 / 761,976 um
   * - SLVT share (``make vt-share``)
     - 8.76% of 69,438 cells
     - 8.46% of 68,275 cells
     - 8.76 / 8.45%
   * - utilization at placement and after the ECO stage
     - 50.3% and 55.8%
     - 54.7% and 60.0%
     - 50.3 and 55.8 / 54.7 and 60.1%

The setup paths at SS: in the full outline data bank 6's ``rd_out[0]`` into a mask lane's
``count_groups[2]``, and in the narrow one the request port's ``port_layer[0]`` into the lookup's
``flight_closed``. Hold at FF: in the narrow outline a staging word into data bank 6's ``wd_in[4]``. Every
figure through an SRAM rests on the typical-only SRAM views and is an estimate.

The own checks all passed in both outlines: scan shift through all 8 chains (7 of 1,678 flops on ``clk``, 73
on ``hclk``), the clock report at SS and FF (port registers and SRAM clock pins), the SLVT share, the pin
comparison (720 pins, south unchanged, 115 east pins on the new edge in the same order), the floorplan check
and the four-state reset simulation (7 controls).

The ECO stage's own figure for the worst clock pin slew at TT after its route (25.93 ps full, 32.80 ps narrow)
equals sign-off's to the last digit on the same pin in both outlines, here and in the eleventh run, so the
doubt that the eleventh record left about it is settled.

What is left
------------

* The narrow outline does not repeat from run to run at a fixed thread count, from the tree stage's
  legalization on. Both runs signed off; the cause is not known.
* The check against the power grid still takes three sessions in the full outline (38 min), and the marker
  that it reads at data bank 4's pin in the narrow outline is not one that sign-off finds.
* Setup and hold margins are 4 to 5 ps. A chip-level analysis that reads hold a few ps worse than the block
  alone would miss.
