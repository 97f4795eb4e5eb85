Timing of test ports, resets and crossings
==========================================

The block is timed in two modes. In ``func`` both clocks run at their functional periods and the test
pins are held off. In ``shift`` the tester runs both clocks at 10 ns, holds both resets off and shifts the
eight chains. The two clocks are asynchronous in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
     - ``ahb_hresetn``
   * - ``func``
     - 937.5 ps
     - 2.5 ns
     - 0
     - 0
     - toggles
     - toggles
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 1
     - 1

Scan ports
----------

Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. Each ``scan_in`` and ``scan_out`` bit is timed
against the clock of its own chain. Like every other budget, these count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``shift``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``shift``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``func``
     - 0, 375 ps
     - 0, 375 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - 0, 1.25 ns
     - 0, 1.25 ns

In ``func`` the scan ports carry no data. They keep the budget of the neighbouring interface on their
clock, so that every port is constrained without an exception. In ``shift`` the functional ports keep
their functional budgets for the same reason.

Resets
------

``rst_n`` is asserted asynchronously and removed through the two-flop reset synchronizers of both domains.
In ``func`` its input delay is 0 against ``clk``, and its path to the synchronizer flops is bounded to
937.5 ps with no hold check. ``ahb_hresetn`` is an AHB-Lite input with the 1.25 ns budget. In ``func`` the
``clk`` synchronizer takes its ``hclk`` register (``ahb_hresetn_q``), and the path from that register to the
synchronizer flops is bounded to 937.5 ps without clock latency, with no hold check. The port itself reaches
the synchronizer only in test mode.

Crossings
---------

Every path between ``clk`` and ``hclk`` goes into the first stage of a two-flop synchronizer, or starts
at a held register of the register bridge. Each is bounded to 937.5 ps of wire and logic, measured without
clock latency, and has no hold check. A held register is read at least two cycles of the reading clock after
the toggle that goes with it reaches its synchronizer, so one ``clk`` period of skew between the bits is
safe.

A held register never changes while the other half can load it, also when only one half is reset. Each
half sends a ready flag to the other through a synchronizer that the other half's own reset does not clear
(``slave_ready`` into clk, ``target_ready`` into hclk). On a reset of either half, the hclk half keeps the
request toggle, address, write flag and write data until it sees the clk half's flag low, and clears them
then. It stays in its reset until that clear. The clk half keeps the acknowledge toggle and the response
until it sees the hclk half's flag low, clears them then, and takes no request while that flag is low. A
one-sided reset always brings the other half into reset, so both clears happen, and at the minimum reset
lengths they are done before the first access after the reset is taken.

Estimates and margins
---------------------

Placement and global-route repair work on estimated parasitics, and sign-off on the extraction of the
routed block. We measured the difference on the sixth run's routed databases (runs/routed_sixth.rst): the
same cells and placement, once with ``global_route`` and ``estimate_parasitics -global_routing`` and once
with the OpenRCX extraction that the final report writes, over the worst 200 setup endpoints at SS and the
worst 200 hold endpoints at SS and FF (runs/correlation.rst).

* Per layer, the extraction gives 30.6 ohm/um on M2 against the platform's 46.2, and 0.18 to 0.21 fF/um
  (coupling included) on M2 to M7 against 0.15 to 0.19. The platform's values predict 89% of the extracted
  signal capacitance. ``flow/rc.tcl`` holds the fitted values, and every stage estimates with them.
* With the platform's values the estimate was 30.9 ps (full) and 34.1 ps (narrow) too kind on setup, mean
  over the 200 paths, almost all in data arrival. With ``flow/rc.tcl`` it is 10.8 ps and 11.7 ps (medians
  9.7 and 13.9 ps).
* Hold reads 3.4 ps (FF) and 6.3 ps (SS) too kind in the full outline and 6.8 ps and 4.0 ps in the narrow
  one, mean over the 200 paths, with medians near 2 ps. The tails come from gated staging clock nets that
  the two routers detour differently, which no wire RC corrects.

The repair's margins are these remaining gaps: a setup margin of 12 ps (the larger mean, rounded up) and a
hold margin of 7 ps (the largest mean), ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` in flow/config.mk.

Slew and capacitance are repaired once more at the end of the global-route stage, after its timing repair,
whose resizing and hold buffers the stage's own slew repair does not see (``flow/global_route_post.tcl``).
That repair keeps a margin of 20%: on the eighth run's full outline the routed slews of the 40 worst sign-off
slew pins were 1.05 to 1.87 times their global-route estimates, most between 1.17 and 1.21
(runs/routed_ninth.rst). Where that repair's legalization leaves pins over the limit, slew is repaired a
second time without margin. Timing is repaired again after it, with the margins above.

The ECO stage on the routed database (``flow/eco.tcl``) repairs on the extraction itself: the nets it leaves
alone keep their extracted parasitics, and only the nets it adds or changes are estimated, from placement.
Only those nets get a new global route, and every net is then routed again in detail from its guides. Its
margins are therefore small: 10% on capacitance, 10% on slew in the full outline and 25% in the narrow one,
5 ps on setup and 8 ps on hold. In the eleventh
run setup came out of the new route and extraction 5.8 ps (full) and 1.1 ps (narrow) under the repair's
own figure, and hold at FF 1.7 and 0.7 ps under it, so the margins held; the VT touch-up after the route
took the full outline back to +4.0 ps (runs/routed_eleventh.rst).
