Release 1.0: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit 6cee85b (tag
``v1.0``), in the eighth run's clone with its ECO databases (runs/routed_eighth.rst), at 18:13. The release
commit differs from the eighth run's c5f723b only in documents, run records, runs/signoff.csv and the
pending list.

Both runs end in SIGNOFF FAIL, because a release run allows nothing open and slack, clocks and electrical
fail in both outlines with the same figures as the eighth run's sign-off::

    SIGNOFF FAIL tile_cache (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile_cache_narrow (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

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
     - pass, 0 changes
   * - slack
     - fail: setup -31.8 ps at SS, hold -7.3 ps at FF
     - fail: setup -39.7 ps at SS
   * - clocks
     - fail: port register skew 87.3 ps, clock slew 136.2 ps at TT
     - fail: port register skew 53.3 ps, clock slew 143.4 ps at TT
   * - electrical
     - fail: 112 slew pins at SS, 1 capacitance pin
     - fail: 69 slew pins at SS, 1 capacitance pin at TT and FF
   * - every other check
     - pass
     - pass

Version 1.0 therefore goes out from these databases not signed off, with each miss in signoff/pending. The
hand-off views were built in the same clone by ``make views views-narrow`` with no error (GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF and both modes' stand-alone SDC). The views are not committed.
