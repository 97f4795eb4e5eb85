Release 1.4: the release run
============================

``signoff run signoff/NAME.toml --release`` on both configurations, from the release commit (tag ``v1.4``),
in the seventeenth run's clone with its ECO databases (runs/routed_seventeenth.rst). The clone stood at
a9cdaa4, which differs from the release commit only in this record and the README's release section. That
commit differs from 97ea960, at which the sign-off checks passed, only in documents, the run records, the
pictures, signoff/pending and runs/signoff.csv, which holds that run's figures.

Before the release runs, ``make -j2 views views-narrow FLOW_THREADS=6`` wrote the hand-off views of both
outlines from the same ECO databases in the same clone (21:54 to 21:59), with no error: GDS, abstract LEF,
Liberty at SS, TT and FF, the netlist, SPEF and the stand-alone SDC of both modes, none of which sources a
file or names a tool's folder. The two release runs were then started side by side at 22:00, beside a CI
run of a9cdaa4, and ended at 22:35::

    SIGNOFF PASS tile_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile_cache_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record (against runs/signoff.csv) passed in both, and frozen in the narrow outline. Every figure
equals the seventeenth run's sign-off checks at 97ea960 (runs/routed_seventeenth.rst): setup +7.83 ps
(full) and +2.03 ps (narrow) at SS, hold +5.97 ps and +5.77 ps at FF, no slew or capacitance pin over,
port register skew 32.2 ps and 26.6 ps at SS, clock pin slew 26.0 ps and 42.2 ps at TT, static drop 0.83%
(VDD) and 0.73% (VSS).

Not applicable in both: antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels
(the block is flat) and faults (none listed). The timing and power figures through an SRAM rest on the
typical-only SRAM views and are estimates. The full outline's own clock report misses the block's own
design target on data bank 5's SRAM clock pin (signoff/pending); no limit of the specification is missed.

Changes since release 1.3
-------------------------

* Spare cells: 44 groups of 16 cells in the full outline and 39 in the narrow one, fixed and tied, placed
  after tap insertion (flow/spare_cells.tcl, doc/spec_floorplan.rst, Spare cells), with the floorplan
  check's rules for them. The scan chains leave the spare flops out.
* RTL (RTL freeze in the README): a release that leaves its tile a reader takes effect at once and a held
  release is checked again at a close in its slot, so legal traffic no longer hangs behind a held release;
  ``rq_ready`` resets to 1 and rises with ``wr_ready`` and ``rl_ready``; a one-sided reset of the register
  bridge keeps each half's held fields until the other half is in reset; rtl/tile_cover.v, unused, is gone.
  The netlist is new: 63,801 cells after synthesis (63,932 in release 1.3).
* Constraints: in shift the write and halo ports keep their functional 375 ps.
* Flow: the chain ends are picked again at global route (flow/chain_ends.tcl); the ECO stage aims at 8 ps
  of hold, its touch-up speeds up drivers of nets over the slew limit and slows cells on hold paths under
  5 ps, its legalizer frees every cell when a new one finds no site, and its slew margin is 10% (full) and
  25% (narrow).
* Checks: the source list, the shift budgets and the bridge's held fields (``make ci-sources``) in CI, and
  the release cases, streamed rounds and ready-rise check in the bench.
* Documents: the interface's ordering rules, reading-layer and writer rules, register and reset details,
  AHB bounds and rates with their conditions (doc/interface.rst, doc/spec.rst); the crossing rule of the
  bridge (doc/spec_timing.rst, Crossings); the protocol models under the new release rule
  (doc/models.rst).
