Third routed runs, ECO stage and sign-off run
=============================================

Both outlines of the RTL of commit acf47b6 (63,814 cells after synthesis,
62 clock gates) went from synthesis to GDS with the flow of commit 5311f86
(6 threads each, side by side), then through the ECO stage (7 threads each),
and then through ``signoff run`` with every check, in both modes and at SS,
TT and FF. Every figure through an SRAM rests on the typical-only SRAM
views and is an estimate.

What changed since runs/routed_second.rst
-----------------------------------------

- RTL (acf47b6): the window-slot entries and the halo queue items are plain
  enabled registers instead of registers behind clock gates. The gates'
  enable setup (72 ps) missed against a gated clock about 130 ps early
  (-72.2 ps at global route). The bus reset now enters the ``clk`` reset
  synchronizer from an ``hclk`` register (``ahb_hresetn_q``), so that the
  crossing starts at a flop and ``ahb_hresetn`` is timed as an ordinary AHB
  input. The synthesized netlist grew by 1,758 cells (the enable muxes).
- Bench: ``rst_n`` and ``test_mode`` are driven from module processes.
  Verilator never re-evaluates netlist logic whose only inputs are written
  by class methods, so on both gate netlists ``test_mode & ~rst_n`` kept its
  settle value and ``test=resets`` failed. The traced values at the failing
  reset (synthesized netlist, 15665.269 ns, ``test_mode`` high): both
  synchronizer stages cleared, the AND of ``test_mode`` and ``~rst_n`` still
  0, ``main_reset_n`` still 1, ``wr_ready`` still 1. The test-mode check now
  asks for exactly two fewer ``clk`` edges to ready, the design's behaviour.
- Clock tree (01c4c84): the tree's wires are estimated on M3 instead of M5.
- Floorplan (01c4c84): the header and chain macros stand 1.08 um apart, for
  the two M4 spacing markers at each macro's lowest pin (``rd_out[0]``, 48 nm
  above the edge).
- ECO stage (01c4c84): timing from a written and read SPEF for each corner,
  with the platform's via resistance on the cut layers. Before, the stage
  read no extracted parasitics (``extract_parasitics`` alone does not
  annotate timing) and, tried on the second run's full database, saw
  -15.8 ps where sign-off saw -120.1 ps. With the fix it gave sign-off's
  figures exactly on that database (-120.1 ps setup, -166.0 ps hold at
  slow). It is now the flow's last stage, and sign-off reads its database.
- Scan (5311f86): each scan input gets a buffer of its own when the chains
  are stitched again after the tree.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - clock gates cloned / clones
     - 49 of 62 / 357
     - 50 of 62 / 369
   * - register clock latency, mean (SS, placement parasitics)
     - 525.7 ps (was 450.5)
     - 579.6 ps
   * - hold buffers in the tree stage
     - 2,561 (was 634)
     - 2,403
   * - setup / hold after the tree stage's repair
     - -29.8 / -2.9 ps (was -0.5 / -2.2)
     - -44.5 / +4.7 ps
   * - global route wire length
     - 977,226 um (was 1,042,394)
     - 930,389 um
   * - setup at global route, before / after repair
     - -145.6 / -98.9 ps (was -300.0 / -72.2 on the gates)
     - -104.8 / -66.5 ps
   * - hold after global route repair
     - -46.0 ps (scan input of a bridge register)
     - +5.0 ps

The M3 estimate made the tree deeper and the estimates worse after the
tree, and left the routed clock slew as it was (below). Global route
overflow was 0 in both outlines, and detailed routing ended with 0
violations in both.

Routed, before the ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - full
     - narrow
   * - slew and capacitance repair
     - 102 nets, 69 buffers
     - 39 nets, 29 buffers
   * - hold repair (slow and fast)
     - 282 hold buffers, +2.8 ps
     - 218 hold buffers, +3.6 ps
   * - setup repair, as the repair saw it
     - -144.8 to -97.0 ps, 1,277 endpoints left
     - -111.6 to -77.0 ps, 1,191 endpoints left
   * - delay cells on leftover hold endpoints
     - 51
     - 0
   * - after routing the whole block again (own extraction, slow)
     - setup -315.1 ps, hold -3.9 ps (slow and fast)
     - setup -137.6 ps, hold -2.3 / -7.1 ps

The stage made setup worse. The repairs ran on the extracted parasitics,
and a net that they added had none (``EST-0027 no estimated parasitics.
Using wire load models``), so the long-wire buffers of ``repair_design``
were judged on no wire at all. Routed, they drove the staging gate enables
with up to 640 ps of slew::

    wire19718/Y                                    320.00  622.13 -302.13 (VIOLATED)
    ...g_bank[4].u_queue.u_entry_0_gate.u_icg_c3/ENA  320.00  639.02 -319.02 (VIOLATED)

The setup repair gave up (``RSZ-0062``) on the same three groups in both
outlines: the enables of the halo queue's pixel clock gates, the
window-slot entry registers (the header read to the entry's D input), and
the staging words of the line staging queue.

A sign-off run on the full outline's ECO database was stopped after 20
minutes: structure, crossings, equiv, gatesim, power and IR passed there,
but routing (4 of 19 items), DRC (2 of 9) and LVS (6 of 7) failed on M2
corner-spacing markers that the ECO's reroute left, although the router
reported none (``Corner Spacing/M2: _000020_ and _054911_ at 155.583
20.079 um`` and many more). Sign-off, the views and the pictures therefore
read the routed database again (9ec7fbe).

A second trial repaired on global-route parasitics instead, which follow
every new net. Its setup repair stopped with ``GRT-0228 Horizontal edge
usage exceeds the maximum allowed`` in the incremental global route, and
the change was not kept. The ECO stage stays open.

Sign-off (both routed outlines)
-------------------------------

``signoff run`` on the routed databases (before the ECO stage) ends in
SIGNOFF OPEN in both outlines: every miss stands in signoff/pending. Passed
in both: lock, design, bench, coverage, mutants, gatesim, size, structure,
equiv, rtl, crossings, placement, macros, grid, routing, DRC, LVS, power,
IR, corners, parasitics, sdc, constrained, exceptions and goals. Gatesim,
crossings and routing pass for the first time.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - slack, setup at SS
     - -144.8 ps (1,518 endpoints, 135.9 ns), halo queue pixel gate enable
     - -111.6 ps (1,275, 87.9 ns), header read to a window-slot lookup flag
   * - slack, hold at SS / FF
     - -41.5 / -48.1 ps, scan inputs
     - -22.8 / -22.4 ps, staging data inputs
   * - slack, removal in shift mode at SS
     - -334.2 ps, ``ahb_hresetn_q`` to the bus reset synchronizer
     - -394.1 ps, the same
   * - clocks
     - port skew 111.3 ps (limit 46.9), clock slew 161.6 ps on 13 pins
     - port skew 59.6 ps, clock slew 112.0 ps on 9 pins
   * - electrical, slew at SS
     - 460 pins, worst 515 ps
     - 170 pins, worst 394 ps
   * - power, IR drop (estimates)
     - 94.4 mW, 0.86%
     - 94.2 mW, 0.83%

The removal miss is new and comes from the RTL change of acf47b6: in shift
mode ``ahb_hresetn_q`` is a scan flop like any other, so its output moves
with the chain and reaches the asynchronous clears of the ``clk`` bus reset
synchronizer, whose stages test mode bypasses. Before, the port itself fed
those clears and the shift constraints held it at 1.

Own checks on the routed databases: scan shift passes on all eight chains
of both outlines (flush and pattern); SLVT share 8.57% (full) and 8.88%
(narrow); the pin comparison passes (720 pins, east pins on the new edge in
the same order); the floorplan check passes (utilization 50.1% and 54.6% at
placement); the reset simulation passes (7 controls). The clock report fails:
port registers 120.0 ps (full) and 58.8 ps (narrow) from their mean at SS,
and the header and chain SRAM clocks arrive 100 to 114 ps after the
registers' mean in the full outline (design target 60).

Next
----

- Clock leaves: split gate clones down to the span limit whatever their
  register count, so that no leaf strings registers 150 um apart.
- Setup: the pixel gate enables, the window-slot lookup and entry registers
  behind the header read, and the staging words.
- The shift-mode removal miss on ``ahb_hresetn_q``.
- The ECO stage: parasitics for the nets that it adds, and a reroute that
  leaves no markers.
