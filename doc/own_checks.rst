Scan shift and reset simulations
================================

The block has eight scan chains stitched by location after global
placement, and two resets that clear mostly synchronous flops while both
clocks run. Sign-off does not simulate either, so we keep two short checks
of our own: a shift through every chain of the stitched netlist, and a
four-state simulation of the RTL through both resets. Each has a make
target, and each has a bad input in tests/cases/ that a second target shows
it rejecting.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make scan-shift [SCAN_DB=...]``
     - traces and shifts every chain of a database, by default
       build/flow/tile_cache_placed.odb
   * - ``make scan-shift-fails``
     - builds two broken copies of the database and shows the check
       failing on each
   * - ``make scan-shift-deep-clock``
     - shows the check passing with one flop behind a long clock path
   * - ``make reset-sim``
     - four-state reset simulation of the RTL in design.json
   * - ``make reset-sim-fails``
     - the same on a copy of the RTL with one reset removed

Both use Icarus Verilog and the platform's cell and RAM models, and both
write only to build/scan_sim and build/reset_sim. A missing tool, database
or file, a compile error, a crash or a time-out ends in a FAIL line and a
nonzero exit, never in a pass.

Scan shift
----------

scripts/scan_trace.tcl reads the database in OpenROAD and follows each
chain back from ``scan_out[i]`` through buffers and inverters to
``scan_in[i]``. The number of scan flops passed is the chain's length in
the database. Its parity counts the flops and the inverters on the way,
because the ASAP7 scan flop drives QN only. The trace fails a chain that
passes any other cell, reaches another port or meets an open pin, and it
fails every scan flop that no chain passes. Spare flops (``spare_`` prefix)
are left out of that count and printed as not scanned, since their scan
pins are tied, and a chain that passes one fails. It then writes the netlist
without the physical-only cells (taps now, fill and decaps after routing).

scripts/scan_sim.v shifts that netlist with ``test_mode`` and ``scan_en``
high and both resets held off. Both clocks run at 10 ns, as in the shift
mode. ``hclk`` trails ``clk`` by 2.5 ns, so a flop on the other clock than
its chain would take its bit at another edge and shorten the measured
length by one. All chains shift together, chains 0 to 6 on ``clk`` and
chain 7 on ``hclk``, each through four runs as long as the longest chain
plus 64 cycles:

- a run of 0s, then a run of 1s,
- two runs of a 32-bit LFSR with a seed for each chain.

The measured length is the number of cycles from the first 1 at
``scan_in`` to the first change at ``scan_out``, and the measured parity is
``scan_out`` after the run of 0s. From cycle L on, every bit at
``scan_out`` is compared with the bit sent L cycles earlier, inverted when
the database's parity is 1, so both flushes and the pattern are checked bit
for bit. An unknown bit counts as wrong. A chain passes when its measured
length and parity equal the database's and no bit is wrong.
scripts/scan_shift.sh runs the steps and prints ``SCAN SHIFT PASS`` only
when the trace found no fault and every chain passed.

Only the RVT cell models come with the platform, so the netlist is mapped
onto them (the LVT and SLVT cells share their function). The script also
leaves out two groups of lines of the platform models in its own copies,
because Icarus does not need them. These are the specify blocks of the RAM
models, whose edge-sensitive paths Icarus does not parse, and the gates
that compute the conditions of the timing checks in the sequential models.
Leaving out the gates saves about a quarter of the run. The copy also gives
every flop output 10 ps. The run has no other delay, so without it a flop
behind more clock buffers than the flop before it could take the new bit
instead of the old one. This matters once the clock tree is built.

tests/cases/scan_deep_clock/make_deep_clock.tcl puts 20 buffers in front
of the clock pin of the 100th flop of chain 3. In a trial run of that copy
without the 10 ps, chain 3 failed with a measured length of 1,663 and 903
of 5,248 bits wrong. With it, ``make scan-shift-deep-clock`` passes every
chain (6 min 11 s).

Results
~~~~~~~

``make scan-shift`` on build/flow/tile_cache_placed.odb, the global
placement that ``make placed`` built from the RTL just before commit
d761a73, with 11,720 scan flops and 61,404 cells in the written netlist
(11 macros, taps left out). The RTL of that commit has not been placed and
shifted yet.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length in the database
     - length measured
     - parity
     - bits compared
     - wrong
   * - 0 to 6 (each)
     - ``clk``
     - 1,664
     - 1,664
     - 0
     - 5,248
     - 0
   * - 7
     - ``hclk``
     - 72
     - 72
     - 0
     - 6,840
     - 0

Every chain passes, and no scan flop is off the chains. The lengths agree
with the stitching record that the flow writes. The run took 7 min 25 s
on one thread: 1 s for the trace and netlist, 8 s to compile and 436 s for
6,912 shift cycles, with three other simulations running beside it.

A trial in Verilator 5.046 (3.5 minutes to build on four threads) failed
every chain of a netlist that passes in Icarus, each ``clk`` chain with
about 3,400 of 5,248 bits wrong, although the scan flop and clock gate
models alone behave correctly in it. We did not trace the cause further
and use Icarus.

Bad inputs
~~~~~~~~~~

tests/cases/scan_bad/make_bad.tcl writes two broken copies of the
database, both at the 100th flop of chain 3 counted from ``scan_out``.

.. list-table::
   :header-rows: 1

   * - case
     - change
     - result of ``make scan-shift-fails``
   * - ``flop_skipped``
     - the flop's SI is moved to the SI net of the flop before it, which
       drops out of the chain
     - the trace gives chain 3 1,663 flops with parity 1 and finds one
       flop on no chain. The shift passes chain 3 at 1,663 with parity 1,
       since the netlist is consistently shorter.
   * - ``enable_open``
     - the flop's SE pin is left open
     - the trace passes. The shift measures no length on chain 3 and finds
       3,921 of 5,248 bits wrong.

The target took 14 min 10 s for both cases. In each case the check stops
with a nonzero exit, by the reason that the target expects (``is on no
chain`` and ``SCAN SHIFT FAIL: trace``, then ``FAIL chain 3 (clk)`` and
``SCAN SHIFT FAIL: simulation``). A database that does not exist ends in
``SCAN SHIFT FAIL: no database``.

Limits
~~~~~~

- The simulation has zero delay, so it says nothing about shift timing,
  hold or clock skew. Those belong to the timing checks in the shift mode.
- It covers shift only. Capture, the reset bypass of ``test_mode`` and the
  coverage of a pattern set are not checked.
- The order of the flops in a chain is not checked, nor the rule that no
  chain ends on the first stage of a synchronizer.
- A flop on the wrong clock is expected to shorten the measured length, as
  reasoned above. No bad input shows it.
- The six flops of the three reset synchronizers are not scan flops, since
  they reset asynchronously and the kit has no scan flop with a reset.
  The trace counts only scan flops, so it does not report them.

Reset simulation
----------------

scripts/reset_sim.v holds the RTL of design.json with the platform's RAM
and ICG models and our header bank model. Icarus starts every flop and
memory unknown. ``clk`` runs at 0.9375 ns and ``hclk`` at 2.5 ns from the
start, and every input is held idle: valids low, ``hd_ready`` high, the AHB
slave unselected with HTRANS IDLE and HREADY high, ``scan_en`` and
``test_mode`` low. Both resets are unknown until 1.5 ns, just after an
``hclk`` edge, then low for 10 ns, the minimum that the interface
description (Resets) gives for both together, and then high together. That
is 10 ``clk`` and 4 ``hclk`` edges. The run ends 200 ns later.

Each control output is sampled at every falling edge of its own clock.

.. list-table::
   :header-rows: 1

   * - output
     - in reset
     - after reset
   * - ``wr_ready``, ``rq_ready``, ``rl_ready``
     - 0 from the first ``clk`` edge
     - never unknown, 1 at the end
   * - ``hd_valid``
     - 0 from the first ``clk`` edge
     - never unknown, 0 at the end
   * - ``hd_last``
     - not given, not checked
     - never unknown
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 and 0 (OKAY) from the first ``hclk`` edge
     - never unknown, 1 and 0 at the end

``hd_data`` and ``hd_id`` are reported but not judged, since they carry
meaning only while ``hd_valid`` is high. The same holds for ``ahb_hrdata``
outside a read data phase and for ``scan_out`` outside test. The script
fails when an output port of the top has no line in the log, so a new port
cannot go unseen.

``make reset-sim`` on the RTL of commit d761a73 took 1.4 s and passed
every control:

.. list-table::
   :header-rows: 1

   * - output
     - samples in reset, wrong
     - value at the end
     - unknown after reset
   * - ``wr_ready``, ``rq_ready``, ``rl_ready``
     - 10, 0
     - 1
     - 0 of 213
   * - ``hd_valid``
     - 10, 0
     - 0
     - 0 of 213
   * - ``hd_last``
     - not checked
     - 0
     - 0 of 213
   * - ``ahb_hreadyout``
     - 3, 0
     - 1
     - 0 of 80
   * - ``ahb_hresp``
     - 3, 0
     - 0
     - 0 of 80

``hd_data``, ``hd_id``, ``ahb_hrdata`` and ``scan_out`` were all known at
the end.

Bad input
~~~~~~~~~

tests/cases/reset_bad/no_count_reset.sed takes the reset off the beat
count of the halo output register in a copy of the RTL in build/reset_sim.
``make reset-sim-fails`` shows ``hd_valid`` unknown in 212 of 213 samples
after reset, and only that output failing. The one known sample is the
first, while the synchronized reset still forces ``hd_valid`` low.

Limits
~~~~~~

- Only the power-up case is run, with both resets together at their
  minimum length. Each reset alone, a reset during traffic and a reset in
  the middle of an AHB transfer are not simulated here.
- The check runs on the RTL, not the netlist. An unknown condition in an
  RTL ``if`` takes the else branch in simulation, so the RTL can look known
  where gates would not.
- The ready outputs are checked at the end of the run, not in the first
  cycle after the synchronizer.

Source list and shift budgets
-----------------------------

Two static checks and a simulation of the register bridge run in CI before
the flow (``make ci-sources``).

- ``make check-sources`` (scripts/check_sources.sh) fails a file of rtl/
  that design.json does not list, a listed file that is missing, and a
  module of the list that Yosys's ``hierarchy -top tile_cache`` does not
  keep under the top, so no unused module is delivered. The platform's
  cells and SRAM models stay outside and are left as empty boxes.
- ``make check-shift-budgets`` (scripts/check_shift_budgets.py) reads the
  input and output delays of both constraint files and fails every
  functional port whose bound in shift differs from the one in func. The
  chains, the test pins and the resets are left out, since shift sets them
  apart. An unread delay line or port list fails the check.

``make check-sources-fails`` runs the source check on two copies of the RTL
in build/sources: one lists tests/cases/sources_bad/unused_module.v, which
nothing instantiates, the other has that file in rtl/ without listing it.
Each must fail for its reason. ``make check-shift-budgets-fails`` applies
tests/cases/shift_bad/old_budgets.sed, which gives the write and halo ports
420 ps in shift, and the check must name ``wr_valid``.

``make bridge-probe`` (scripts/bridge_probe.sh) builds the testbench with
tb/bridge_probe.sv bound in. That module holds the bridge's held-field check
(doc/testbench.rst), which names signals inside the design and so stays out
of the sign-off bench. It runs ``test=resets`` and ``test=ahb`` and passes
only when both end with BENCH PASS. ``make bridge-probe-fails`` runs it on
two copies of the RTL in build/bridge_probe, made with the scripts in
tests/cases/bridge_bad, that clear the request fields or the response at
the first edge of their half's reset, and each must fail on a held field.
