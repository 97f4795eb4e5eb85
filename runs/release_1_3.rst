Release 1.3: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit 657a3fd (tag
``v1.3``), in the thirteenth run's clone with its ECO databases (runs/routed_thirteenth.rst). The release
commit differs from the thirteenth run's db7583d only in documents, the run records, the pictures and
runs/signoff.csv, which holds that run's figures.

Before the release runs, ``make -j2 views views-narrow FLOW_THREADS=6`` wrote the hand-off views of both
outlines from the same ECO databases in the same clone (22:17 to 22:21), with no error: GDS, abstract LEF,
Liberty at SS, TT and FF, the netlist, SPEF and the stand-alone SDC of both modes, none of which sources a
file or names a tool's folder. The full outline's Liberty views equal release 1.2's but for their dates. The
two release runs were then started side by side at 22:22 with nothing else running, and both ended at
22:45::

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
     - pass: setup +7.64 ps at SS, hold +4.03 ps at FF
   * - clocks
     - pass: port register skew 30.8 ps at SS, clock pin slew 25.9 ps at TT
     - pass: 27.7 ps, 33.9 ps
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
(the block is flat) and faults (none listed). Every figure equals the thirteenth run's. The timing and power
figures through an SRAM rest on the typical-only SRAM views and are estimates.

Changes since release 1.2
-------------------------

Only the legalization's reach in the tree and global-route stages changed (runs/narrow_repeat.rst). The
full outline is the same cell for cell as in release 1.2, and the narrow outline's placement and routing
differ from release 1.2's from the tree stage on. The commits after db7583d up to the tag change only
documents, run records, pictures and runs/signoff.csv.
