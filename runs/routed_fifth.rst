Fifth routed run: one uninterrupted ``make signoff`` from a clean checkout
==========================================================================

We ran ``make -j2 signoff FLOW_THREADS=6`` once, in a fresh clone of commit
008600c beside the locked limits, with an empty build folder. It went from
synthesis to GDS in both outlines, then ran ``signoff run`` with every check
on each routed database, the own checks of each outline, the pin comparison,
the floorplan check and the reset simulation, all in the one invocation. The
target ended with exit status 1, as it must while a check is open. Every
figure through an SRAM rests on the typical-only SRAM views and is an
estimate.

The design and flow inputs are those of the fourth run (runs/routed_fourth.rst),
whose narrow outline had been carried on by hand from a failed tree stage.

Sign-off
--------

``signoff run`` ends in SIGNOFF OPEN in both outlines, with 25 checks passed
in each and slack, clocks, electrical and record open. Lock passed this time
(the clone stood beside the locked limits). Frozen, antenna, rebuilt, levels
and faults have nothing to judge in this block.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - setup at SS
     - -131.5 ps, 1,458 endpoints, 61.6 ns
     - -116.8 ps, 1,701 endpoints, 97.4 ns
   * - hold at SS / FF
     - -8.0 / -6.2 ps (6 and 5 endpoints)
     - met / -8.2 ps (27 endpoints)
   * - port register skew at SS (limit 46.9 ps)
     - 39.7 ps, met
     - 91.2 ps, 3 of 884 port registers over
   * - clock slew at TT (limit 60 ps)
     - 97.0 ps on 9 pins of one leaf
     - 50.0 ps, met
   * - signal slew at SS (limit 320 ps)
     - 482 pins, worst 538 ps
     - 192 pins, worst 385 ps; one pin 0.01 fF over its capacitance limit
   * - power, IR drop (estimates)
     - 95.2 mW, 0.83% (VDD), 0.73% (VSS)
     - 95.0 mW, 0.83% (VDD), 0.73% (VSS)
   * - mutants, coverage
     - 29 of 30, 18 of 20; 100% of lines and branches
     - the same

The full outline repeated the fourth run's figures to the picosecond, so the
flow repeats at a fixed thread count. The narrow outline did not: in the
fourth run its tree stage was run again by hand after the legalizer failed,
and here the stage legalized its own result with the longer reach (f482ef6)
in one pass. The narrow worst setup path now runs from the main reset
synchronizer's last stage through the reset fan-out to a staging clock gate's
enable. The port register that breaks the skew limit is
``u_write_path.u_packer.segments[11]`` (the register of ``scan_in[6]``),
clocked 91 ps after the port registers' mean at SS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - scan shift, 8 chains, flush and pattern
     - pass
     - pass
   * - clock report (port registers, SRAM clock pins)
     - pass
     - fail: ``segments[11]`` 97.9 ps (SS) and 77.6 ps (FF) from the port registers' mean, limit 46.9 ps
   * - SLVT share (limit 35%)
     - 8.32%
     - 9.04%
   * - pin comparison
     - pass: 720 pins, south unchanged, 115 east pins on the new edge in the same order
     -
   * - floorplan check
     - pass: 50.0% at placement, 55.0% routed
     - pass: 54.5% at placement, 60.0% routed
   * - reset simulation
     - pass, 7 controls
     -

Not run
-------

The ECO stage was not part of ``make signoff`` at this commit, and the
hand-off views were not rebuilt from this run.
