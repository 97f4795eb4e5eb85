Second routed runs and sign-off run
===================================

Both outlines of the RTL of commit 55619d6 (62,056 cells after synthesis)
went from synthesis to GDS with the flow of that commit (7 threads each, side
by side), and then through ``signoff run`` with every check, in both modes
and at SS, TT and FF. Both end in SIGNOFF FAIL. Every figure through an SRAM
rests on the typical-only SRAM views and is an estimate. The RTL-only checks
of that sign-off run (bench, coverage, mutants, rtl) read a working copy in
which the window-slot entries and the halo queue items were enabled
registers instead of being behind clock gates; that change was not
committed, and the rtl check proved the routed netlists equal to it.

What changed since runs/routed.rst
----------------------------------

- The logic change after the clock tree stage is found and fixed. The
  restitch of the scan chains moved each ``scan_out`` port to a new net and
  left the old net under the port's name; ``write_verilog`` printed that net
  as the port bit, so the written netlist joined two drivers (bank 6
  ``wd_in[117]``/``[127]``, the one-bit data errors of every gate-level run,
  ``scan_out[3]`` in structure). The old net is now renamed and each scan
  output gets its own buffer. equiv, rtl, structure, power and IR now pass
  in both outlines; equiv of the clock tree database alone passed first on
  the placement of commit d761a73.
- Clock gates whose registers spread over more than 45 um are cloned by
  place before the tree (64 of 80 gates, 386 clones, full; 69 and 388,
  narrow). On the d761a73 placement, clock pin slew at TT with placement
  parasitics after the tree fell from 177 ps (681 pins over 60 ps) to 58 ps
  (none over); the tree stage's setup repair ended at +0.2 ps (was -19.5)
  with 883 hold buffers (was 2,281).
- SRAM clock buffers stand where the tap net comes nearest the pin.
- Repair after global route is on again.

After the clock tree (own clock report, placement parasitics, SS): port
registers 33.0 ps (full) and 42.8 ps (narrow) from their mean, limit 46.9,
pass; all registers spread 126 ps and 152 ps.

Global route repair
-------------------

Both outlines routed globally with no overflow. Setup repair stopped at
-72.2 ps (full) and -67.6 ps (narrow), worst at the enable of a window-slot
entry clock gate clone; hold repair stopped at -111.9 ps and -63.0 ps on
scan inputs of the staging words (``RSZ-0062``, ``RSZ-0064``). The tool's own
path shows why the gate enables miss: the clone's clock arrives about 130
ps ahead of the registers, the ICG's setup time is 72 ps, and the enable
comes from the lookup return late in the cycle::

    u_header_store.read_bank/QN ... _105738_/Y (AO21x2) 1197.7 arrival
    ...g_entry[1].u_entry_gate.u_icg_c1/CLK 1228.9, library setup time -72.1
    slack -60.3 (full, 5_1_grt.odb, placement parasitics, SS)

The fix that follows is to make those entries and the queue items plain
enabled registers (bench: 12 runs pass); it was not committed and not run
through the flow in this record.

Sign-off (both outlines)
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - slack, setup at SS
     - -120.1 ps (1,016 endpoints), bank address from the halo request
     - -111.3 ps (371), header read to a window-slot gate enable
   * - slack, hold at SS / FF
     - -166.0 / -106.7 ps, staging scan inputs
     - -60.2 / -46.9 ps, staging scan inputs
   * - clocks
     - skew 450.7 ps, port skew 73.6 ps, clock slew 184 ps on 17 pins
     - skew 350.9 ps, port skew 90.0 ps, clock slew 204 ps on 14 pins
   * - electrical, slew at SS
     - 401 pins, worst the scan enable of staging gate clones
     - 616 pins
   * - power, IR drop
     - 92.9 mW, 0.80% (5.63 mV), pass
     - 92.7 mW, 0.80%, pass
   * - gatesim
     - 22 of 24 pass; test=resets fails on both netlists
     - same
   * - crossings
     - ``ahb_hresetn`` reaches clock gate enables in the AHB slave
     - same
   * - routing
     - 2 M4 spacing markers at the header macros
     - same

Passed in both: lock, design, bench, coverage, mutants, size, structure,
equiv, rtl, placement, macros, grid, drc, lvs, power, ir, corners,
parasitics, sdc, constrained, exceptions, goals.

test=resets at gate level: a copy of the bench with the values printed
shows ``wr_ready`` and ``rl_ready`` still 1 0.05 ns after rst_n falls
(seed 1, 15,665 ns); the RTL run passes. Not traced further.

Own checks on the final databases: the floorplan check (chains traced
through hold delay cells, routing layers through the wire decoder,
utilization at placement) passes on both (50.0% and 54.4% at placement,
55.7% and 60.2% in the final databases); scan shift, clock report, SLVT
share and pin comparison were not run on these databases.
