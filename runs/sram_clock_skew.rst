SRAM clocks set by their own paths
==================================

The seventh run's narrow outline stalled at -96.6 ps in global route repair, and routed at -106.4 ps, on
reads of the header banks into the row sequencer (runs/routed_seventh.rst). The tree stage hung every SRAM
clock pin on a tap chosen to arrive near the mean of all registers. Header bank 0 arrived at 517.7 ps,
129 ps after the sequencer's ungated capture registers once routed, so its read paths lost a whole
buffer chain's worth of time while the paths into the bank had room to spare.

Fix
---

After the SRAM clock pins are hung on the tree, ``clock_repair.tcl`` reads each SRAM's worst setup slack
on its outputs (read paths) and on its inputs (address, write data and enables). An SRAM whose read slack
is more than 20 ps below its input slack is fed from an earlier tap, by half the difference and at most
60 ps, from a tap within 50 um of its pin. The repeaters between the SRAM's buffer and its pin are taken out
and the clock nets are repaired again. Two passes are made.

A first form also moved SRAMs later where their inputs had less slack, and made three passes. The data
banks then swung back and forth between taps up to 110 um away, and bank 3 kept a 16.6 ps hold miss on its
write data after the tree stage's repair, which inserted only 3 hold buffers. SRAM inputs need their own
hold time at the macro's edge, where there is little room for hold buffers, so the kept form only clocks an
SRAM earlier.

Narrow outline, header bank 0, tree stage at SS with placement estimates, before timing repair:

.. list-table::
   :header-rows: 1

   * - pass
     - clock arrival
     - read slack
     - input slack
   * - tap near the registers' mean (476.4 ps)
     - 517.7 ps
     - -96.5 ps
     - +83.1 ps
   * - first pass, 60 ps earlier asked
     - 487.1 ps
     - -65.9 ps
     - +56.6 ps
   * - second pass, 60 ps earlier asked
     - 426.4 ps
     - +22.4 ps
     - +5.8 ps

Both slacks pass through the SRAM's typical-only timing view and are estimates. The tap moves less than
asked at first because the new buffer's wire to the macro adds delay. In the full
outline the same step moved both header banks and data bank 7.

Result
------

Both outlines were run from the seventh run's placed databases (same synthesized netlist and placement as
the closing run) through the tree stage and global route, with commit 4ac1651 plus this change, at 4
threads. The reference is the seventh run, and for the full outline's global route the start of the run of
commit 4ac1651 that was stopped to take this change in (6 threads).

.. list-table::
   :header-rows: 1

   * - stage, SS
     - full, before
     - full, after
     - narrow, before
     - narrow, after
   * - tree stage after repair, setup / hold
     - +11.3 / -5.2 ps
     - +13.4 / -4.7 ps
     - +10.8 / -1.0 ps
     - +11.4 / -1.3 ps
   * - global route after repair, setup WNS
     - -10.5 ps
     - +12.0 ps
     - -96.6 ps (TNS -4.16 ns)
     - +13.1 ps (TNS 0)
   * - global route after repair, hold
     - +7.0 ps
     - +7.0 ps (318 hold buffers)
     - +7.0 ps (18 hold buffers)
     - -4.0 ps on one staging scan input (10 hold buffers)
   * - global route overflow
     - 0
     - 0
     - 0
     - 0

Both outlines now leave global route with setup met to the 12 ps margin. The step was committed as c5f723b
and the closing run was started from it. Not run here: detailed route, extraction and ``signoff run`` of
these two trial databases, which the closing run covers.
