Sixteenth run: both outlines with spare cells
=============================================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 3575a79 beside
the locked limits, with nothing run by hand in between. Against the thirteenth run it adds the spare cell
groups after tap insertion (``flow/spare_cells.tcl``) and picks the scan chains' end flops again at global
route (``flow/chain_ends.tcl``, runs/routed_fourteenth.rst and runs/routed_fifteenth.rst). The RTL,
constraints and the rest of the flow are the thirteenth run's.

It ran from 06:09 to 10:08 (4 h) and ended with make's exit status 2, because both sign-off runs failed::

    SIGNOFF FAIL tile_cache (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tile_cache_narrow (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Lock, placement, grid, structure, equiv, rtl, crossings, gatesim, routing, drc, lvs, clocks, power, ir,
corners, parasitics and the rest passed in both outlines, and frozen in the narrow one. The spare cells
needed no entry in any check. Both outlines miss the signal slew limit by up to 8 ps on a few pins, and the
full outline misses hold by 4.3 ps on one path. The misses stand in signoff/pending. Release 1.4 is not cut
from this run. Its runs/signoff.csv is not committed: the committed one stays the thirteenth run's.

Placement and global route
--------------------------

Synthesis, placement and the tree stage equal the fourteenth and fifteenth runs': 44 spare groups (704
cells, 107.1 um2) in the full outline and 39 (624 cells, 95.0 um2) in the narrow one, 50.9% and 55.2%
utilization at placement with the spare cells and 50.4% and 54.7% without them.

At global route the chain-end step moved 4 ends in the full outline and 7 in the narrow one. The narrow
outline's stage equals the trial on the fifteenth run's tree-stage database (runs/routed_fifteenth.rst)
line for line. Figures at the end of the stage, on global-route estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - overflow
     - 0
     - 0
   * - setup, hold at SS, hold at FF
     - +12.0 ps, +6.8 ps, -4.2 ps
     - +12.2 ps, +9.9 ps, +7.0 ps
   * - slew and capacitance pins over the limit
     - 0
     - 0
   * - port registers, worst from their mean at SS (limit 46.9 ps), ``make clock-report``
     - 40.2 ps (``wr_tile_y[6]``)
     - 38.3 ps (``rq_id[3]``)

The full outline's 4.2 ps hold miss at FF was left to the ECO stage, which swaps hold paths to RVT and
buffers on the routed database. We started detailed routing on these figures.

ECO stage
---------

On its own estimates before routing again, the stage reached setup +5.3 ps and hold +5.0 ps at FF in the
full outline (70 cells added, resized or moved, 137 nets) and +6.1 ps and +5.3 ps in the narrow one (40
cells, 83 nets).

The stage's extraction after its new route read setup +2.5 ps and hold +0.5 ps at FF with 10 slew pins over
in the full outline, and +2.0 ps, +2.3 ps and 13 slew pins in the narrow one. The VT touch-up changed no
cell. The check against the power grid found no net with a marker in either outline, each in one session
(the thirteenth run needed three in the full outline).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
     - thirteenth run (full / narrow)
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF FAIL, 28 passed
     - PASS / PASS
   * - setup at SS
     - +2.48 ps
     - +2.05 ps
     - +3.96 / +7.64 ps
   * - hold, worst of SS, TT and FF
     - -4.30 ps (FF), one path
     - +2.73 ps
     - +3.77 / +4.03 ps
   * - signal slew, limit 320 ps
     - 9 pins over at SS (worst 326.3 ps), 4 at TT, 8 at FF (327.9 ps)
     - 13 pins over at FF (worst 325.8 ps)
     - none over
   * - clock pin slew at TT, limit 60 ps
     - 25.5 ps
     - 29.6 ps
     - 25.9 / 33.9 ps
   * - port register skew on ``clk`` at SS, limit 46.9 ps (sign-off)
     - 38.1 ps
     - 38.9 ps
     - 30.8 / 27.7 ps
   * - port register skew on ``clk`` at SS (own clock report)
     - 39.0 ps
     - 34.3 ps
     - 33.7 / 23.9 ps
   * - static IR drop, VDD and VSS, limit 2.5%
     - 0.83% and 0.73%
     - 0.83% and 0.73%
     - the same
   * - power at TT, workload, estimate
     - 95.8 mW
     - 95.4 mW
     - 95.9 / 95.4 mW
   * - signal wire length
     - 817,304 um
     - 759,487 um
     - 819,362 / 764,313 um
   * - SLVT share (``make vt-share``)
     - 8.45% of 70,319 cells
     - 8.48% of 69,211 cells
     - 8.76 / 8.41%
   * - utilization at placement, with and without the spare cells
     - 50.9% and 50.4%
     - 55.2% and 54.7%
     - 50.3 / 54.7% (no spare cells)

The hold miss is ``scan_in[6]`` into the scan input of ``g_bank[2].u_queue.entry_0[131]``, which the
chain-end step made the first flop of chain 6 at global route; that flop's clock came 20.6 ps after the port
registers' mean there, the nearest of the 150 candidates. The global-route stage's last repair left the worst
hold at FF at -4.2 ps on its estimates, and the ECO stage's hold repair, at +5.0 ps on its own estimates before its new
route, did not hold once routed. The slew pins include the test enable (``SE``) of data bank 7's staging
clock gates, on the ``scan_en`` tree, and single nets such as ``_076559_`` and ``_105604_``. The ECO stage
repairs slew with a 10% margin before it routes every net again, and its own extraction after that route
already read 10 and 13 pins over, so the margin is short for this placement.

Own checks: the scan shift passed on all eight chains in both outlines (11,819 scan flops; 132 and 117
spare flops not scanned), the SLVT share, the pin comparison (720 pins), the floorplan check (44 and 39 spare
groups, each fixed and tied) and the reset simulation passed. The clock report passed in the full outline
and failed in the narrow one on the chain memory's clock pin, +61.9 ps from the registers' mean at SS
against the block's own design target of 60 ps; the port registers passed there (34.3 ps).

The floorplan check printed the utilization without the spare cells from the ECO database instead of the
placed one (55.8% and 60.0%); commit 6355f05 reads both figures from the placed database. The figures above
are the placed database's.

What is next
------------

* Hold on scan inputs that the chain-end step moves: repair them at global route with the scan path's own
  margin, or leave a chain end in place where the nearest candidate is more than the tolerance late.
* Slew: the ECO stage's new route needs a repair on its own extraction, or a larger margin before it.
* The narrow outline's chain memory clock pin, 1.9 ps past the own target once routed; its cause was not
  read.

