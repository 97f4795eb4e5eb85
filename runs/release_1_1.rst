Release 1.1: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit 6b83833 (tag
``v1.1``), in the ninth run's clone with its ECO databases (runs/routed_ninth.rst). The release commit
differs from the ninth run's 207c709 only in documents, comments, run records, runs/signoff.csv and the
pending list.

The two runs were started side by side at 22:38, while ``make views-narrow`` still ran in the same clone.
The kernel ended the full outline's run for memory after its coverage check (``Out of memory: Killed process
... (python3)``, 6.9 GB resident); the narrow one completed. The full outline's run was started again alone
at 23:04.

Both runs end in SIGNOFF FAIL, because a release run allows nothing open; the failing classes and figures
are the ninth run's sign-off::

    SIGNOFF FAIL tile_cache (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile_cache_narrow (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults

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
     - not applicable
     - pass
   * - slack
     - fail: setup -23.1 ps at SS on 8 endpoints; hold met
     - fail: setup -15.6 ps at SS on 3 endpoints; hold met
   * - clocks
     - fail: clock slew 60.45 ps at TT on 1 pin; port register skew met
     - pass, 16 of 16 items
   * - electrical
     - fail: 35 slew pins at SS (29 at TT, 24 at FF); capacitance met
     - fail: 45 slew pins at SS (42 at TT and FF); capacitance met
   * - every other check
     - pass, or not applicable
     - pass, or not applicable

Against release 1.0 (runs/release_1_0.rst), hold, port register skew and capacitance now pass in both
outlines and the narrow outline's clocks pass, and every failing figure is smaller, except the narrow
outline's worst slew pin (577 ps against 374 ps).
