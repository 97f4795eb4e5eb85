Release 1.2: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit e759e28 (tag
``v1.2``), in the twelfth run's clone with its ECO databases (runs/routed_twelfth.rst). The release commit
differs from the twelfth run's 18d092c only in documents, the run record, the pictures and runs/signoff.csv,
which holds that run's figures.

Before the release runs, ``make views`` and ``make views-narrow`` wrote the hand-off views of both outlines
from the same ECO databases in the same clone (16:40 to 16:50), with no error: GDS, abstract LEF, Liberty at
SS, TT and FF, the netlist, SPEF and the stand-alone SDC of both modes, none of which sources a file or names
a tool's folder. The two release runs were then started side by side at 16:51 with nothing else running, and
both ended at 17:14::

    SIGNOFF PASS tile_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_cache_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - lock
     - pass
     - pass
   * - record (against runs/signoff.csv)
     - pass, 21 of 21 items
     - pass, 21 of 21 items
   * - frozen
     - not applicable (the full configuration freezes nothing)
     - pass
   * - slack
     - pass: setup +3.96 ps at SS, hold +3.77 ps at FF
     - pass: setup +3.92 ps at SS, hold +4.44 ps at FF
   * - clocks
     - pass: port register skew 30.8 ps at SS, clock pin slew 25.9 ps at TT
     - pass: 29.4 ps, 32.8 ps
   * - electrical
     - pass: no slew or capacitance pin over at any corner
     - pass
   * - drc, lvs, routing, ir
     - pass; static drop 0.83% (VDD) and 0.73% (VSS), an estimate
     - pass; the same drop
   * - every other check
     - pass, or not applicable
     - pass, or not applicable

Not applicable in both: antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels
(the block is flat) and faults (none listed). Every figure equals the twelfth run's. The timing and power
figures through an SRAM rest on the typical-only SRAM views and are estimates.

Against release 1.1 (runs/release_1_1.rst), slack, clocks and electrical now pass in both outlines, and
both configurations give SIGNOFF PASS under the release bars.

Changes since release 1.1
-------------------------

The flow gained a second late slew repair at global route, a bound on how early the tree clocks an SRAM,
and an ECO stage that walks paths from their start, swaps clock drivers for the TT clock slew, repairs on
the routed database, routes every net again from its kept guides, ends with a VT touch-up and routes again
any net with a marker against the power grid (runs/routed_tenth.rst, runs/routed_eleventh.rst).
