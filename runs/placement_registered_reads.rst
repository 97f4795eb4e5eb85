Placement with registered data reads
====================================

These runs placed the RTL of commit d761a73, which answers the long paths of
runs/placement_windows4.rst. The figures are at the slow corner after global
placement, with ideal clocks, scan flops, clock gates, 5% derates (10% on the
SRAMs), uncertainty and parasitics estimated from placement
(``flow/timing_report.tcl``). The SRAM views are typical only, so every path
through a macro is an estimate.

Cause and fix
-------------

The run at commit c757b71 showed three groups of long paths.

- The data pipeline formed its bank requests in the issue cycle from the
  descriptor queue's head, so the queue state reached the bank arbiter, the
  write grants and, through the grants, every staging queue's word
  registers (-225.9 ps, 2,086 endpoints in the line staging).
- The line staging counted a grant of the same cycle as room.
- The header word went through the header check before it reached the
  lanes' row registers and the queue's segment fields (-157 ps).

The fixes:

- The data pipeline registers the bank and row of each beat's reads one
  cycle before it issues them (first beat in 12 cycles, limit 12).
- Staging room comes from the queue's own flops, and each bank queue keeps
  its two words in place behind a read and a write pointer. The grant now
  steers three flops per bank. The sustained write rate stayed at 100 beats
  per 100 cycles.
- The header fields reach the lane and queue registers through muxes only,
  and only the push waits for the header check.

A second attempt that also reordered the bank arbiter came out at
-146.6 ps, because the long ``dp_valid`` net to the banks was left weakly
buffered. It was dropped.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - setup WNS
     - setup TNS
     - hold at FF (not repaired)
     - violating endpoints
   * - commit c757b71, full
     - 8
     - -225.9 ps
     - -187.9 ns
     - -6.6 ps
     - 2,405
   * - this RTL, full
     - 4
     - -46.5 ps
     - -0.37 ns
     - -9.8 ps
     - 41
   * - this RTL, full
     - 6
     - -54.1 ps
     - -0.22 ns
     - -9.8 ps
     -
   * - this RTL, narrow
     - 6
     - -61.6 ps
     - -6.90 ns
     - -10.4 ps
     -

Synthesis gave 61,952 cells (55,155 logic, 11,824 flops, 80 clock gates,
8,536 um2, SLVT 12.7%). The outlines sized themselves from the scan
netlist::

    Outline full: die 222.480 x 146.880 um, cells 9397.6 um2, macros 12309.3 um2, utilization 50.0%
    Outline narrow: die 211.248 x 146.880 um, cells 9397.6 um2, macros 12309.3 um2, utilization 54.7%

The placer's result moves with the thread count by about 8 ps here, so the
full outline meets the -47 ps target at 4 threads and misses it by 7 ps at
6. The remaining violators after the 4-thread run::

    -46.5   15  u_bank_xbar.bank  <-  u_halo_engine.u_queue (request_bank)
    -14.0   16  u_halo_engine.u_sequencer  <-  header macro
     -7.3    2  u_halo_engine.u_queue (count)  <-  header macro
     -6.3    1  u_write_path.u_packer  <-  line staging queue
     -3.4    6  u_halo_engine.g_slot  <-  header macro

The first group is the registered request's own wire: the bank select runs
from the request register in the halo band to the eight bank pins along the
north edge. Sending one-hot bank selects per bank from the request register
would shorten its logic, and is left for when the routed timing asks for it.

Not checked in these runs: hold repair, the clock tree (see the routed run)
and the narrow outline's global-route overflow.
