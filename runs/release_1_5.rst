Release 1.5: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit (tag ``v1.5``),
in a work tree holding the seventeenth run's part C ECO databases (runs/routed_seventeenth.rst, Part C). The
work tree stood at 65630f8, which differs from the release commit only in this record, the README's release
section, the integration notes' figures of the views below and the ECO margins in doc/spec_timing.rst. That commit differs from 5218e10, at which
the sign-off checks passed, only in documents, the run records, the full outline's picture and
runs/signoff.csv, which holds that run's figures.

Before the release runs, ``make -j2 views views-narrow FLOW_THREADS=6`` wrote the hand-off views of both
outlines from the same ECO databases in the same work tree (05:08 to 05:14), with no error: GDS, abstract
LEF, Liberty at SS, TT and FF, the netlist, SPEF and the stand-alone SDC of both modes. The narrow
outline's LEF is the same as release 1.4's. The two release runs were then started side by side at 05:14
and ended at 05:42::

    SIGNOFF PASS tile_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_cache_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record (against runs/signoff.csv) passed in both, and frozen in the narrow outline. Every figure
equals part C's sign-off checks at 5218e10: setup +10.68 ps (full) and +2.03 ps (narrow) at SS, hold
+5.13 ps and +5.77 ps at FF, no slew or capacitance pin over, port register skew 33.2 ps and 26.6 ps at
SS, clock pin slew 30.4 ps and 42.2 ps at TT, static drop 0.83% (VDD) and 0.73% (VSS), power 96.2 mW and
95.9 mW at TT.

Not applicable in both: antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels
(the block is flat) and faults (none listed). The timing and power figures through an SRAM rest on the
typical-only SRAM views and are estimates. Every own check passed on these databases at 5218e10, the clock
report included; signoff/pending is empty.

Changes since release 1.4
-------------------------

* Flow: the ECO stage reads every SRAM clock pin on the routed extraction before its repair and feeds a
  pin more than 60 ps after the registers' mean from one tree level up (flow/eco.tcl, SRAM CLOCK PINS LATE
  ONCE ROUTED; doc/spec.rst, Clock tree). In the full outline it fed data bank 5's buffer past the tree's
  delay buffer, from +77.4 to +53.9 ps; the narrow outline moved no pin.
* Layout: the full outline's ECO database is new (setup +10.68 ps, hold +5.13 ps); the narrow one's is the
  same byte for byte. The netlist after synthesis is unchanged (63,801 cells).
* Bench: ``test=spanning`` takes ``+span_data=zero|sparse|half|mixed|dense`` in place of ``+span_dense``
  (doc/testbench.rst); the runs of the sign-off bench are unchanged.
* Documents: the last ERROR after ``rst_n`` in the interface's resets; the read path's table of small
  windows gives ranges over named tile data and sixteen seeds (doc/spec.rst, Read path); the integration
  notes' power table gives the seventeenth run's figures.
