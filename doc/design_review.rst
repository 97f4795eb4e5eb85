Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a failing case. The table keeps each finding, the fix now in the
specification, and the test or run that covers it. Runs are named by their
plusargs (``test=latency``) or their flow stage. The state column says what
has been run so far; the runs table in runs/ gives the figures.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR1
     - At b = 6 a 3x3 layer needs 131 tiles resident before the first
       release, but at three segments a tile only 85 fit. The writer stalls
       in tile (21, 1), window (20, 0) waits for it, and nothing is ever
       released.
     - high
     - Stripe setting limited to 2 to 4, segment rule stated for the
       reading layer, STATUS.DEADLOCK flags the case.
     - message model (exhaustion variant), ``test=exhaustion`` (whole layer
       at b = 4, incompressible)
     - model and bench pass
   * - DR2
     - A window reads slot s's header in cycle 1 while its tile is being
       written. The close lands in cycle 2, the window sees the old header
       and waits for a close that never comes.
     - high
     - 2-bit close count per slot, sampled with the header read and
       compared while the window waits.
     - pipeline model, ``test=latency`` (close 0 to 4 cycles after the
       request)
     - model and bench pass
   * - DR3
     - The last word of a tile (an all-zero row's mask word) is still staged
       when the slot is marked closed, and a waiting window reads the bank
       before the write drains.
     - high
     - A slot is closed only when every word, the header and the chain word
       are in the macros.
     - pipeline model, ``test=writing``
     - model and bench pass
   * - DR4
     - ``rst_n`` alone clears the clk half's acknowledge while the request
       toggle stays 1, so a write replays after the reset.
     - high
     - Both bridge halves are cleared while either reset is asserted, and
       the AHB side answers ERROR until the toggles agree.
     - ``test=resets`` (each reset alone in every ``hclk`` cycle of a write
       and a read, after even and odd counts)
     - bench passes
   * - DR5
     - A synchronized ``hresetn`` releases the slave two cycles after the
       bus, so a NONSEQ write in the first cycle is lost with OKAY.
     - high
     - ``ahb_hresetn`` is taken directly by the ``hclk`` flops, HREADYOUT is
       high with OKAY during reset.
     - ``test=resets``, ``test=ahb``
     - bench passes
   * - DR6
     - The 96-bit popcount right after a macro read needs about 800 ps
       where 600 ps are left.
     - high
     - Partial counts in cycle 4, prefix sums in cycle 5, data reads
       registered in cycle 6 and issued in cycle 7, first beat in cycle 12.
     - SS timing of the mask word to offset register paths after placement,
       ``test=latency`` (window at pixel 3 of a dense row,
       ``first_beat_cycles``)
     - bench passes (12 cycles); SS timing, see runs/
   * - DR7
     - With ``hd_ready`` only into a flop, the output register cannot tell
       whether this cycle's beat was taken. The HREADYOUT flop cannot see a
       read's address phase.
     - high
     - ``hd_ready`` and ``wr_valid`` steer the output and input registers
       with a one-beat skid, the AHB address phase decodes into HREADYOUT.
     - ``test=workload`` and ``test=random`` (random ``hd_ready``, every
       beat checked once), ``test=ahb`` (IDLE then read)
     - bench passes
   * - DR8
     - Layer A's tile (5, 5) is still in slot S while layer B writes its own
       (5, 5), and a window on B's tile returns A's data.
     - medium
     - 2-bit layer number on all three streams, the layer's low bit in the
       slot index, the whole number in the header.
     - pipeline model, ``test=writing``
     - model and bench pass
   * - DR9
     - Gated configuration and window slots keep their state through a
       synchronous reset, since the gate gives them no edge.
     - medium
     - Every clock gate is open while its domain is in reset.
     - four-state reset simulation, ``test=resets`` (main reset alone in
       mid-traffic, then every register checked)
     - bench passes; the four-state reset simulation passes (7 controls,
       runs/routed_sixth.rst)
   * - DR10
     - The narrow core leaves about 1,630 um2 east of the bank row for
       about 1,820 um2 of control, and the band reaches 75 to 85% density.
     - medium
     - Floorplan designed for the narrow outline first, macros in place in
       both, control under the east banks, core sized from the first
       synthesis.
     - placement of both outlines, density maps and global-route overflow
     - narrow outline: 11 overflowing edges at the platform's 25% layer
       adjustment, none at 20% (runs/clock_tree.rst)
   * - DR11
     - Counting clock insertion into the 375 ps output budget caps it near
       360 ps.
     - medium
     - None needed: budgets count from the mean clock arrival at the port
       registers, so only skew enters.
     - signed-off output port timing with propagated clocks, skew at port
       registers
     - open: port register skew after routing is met in the full
       outline (44.9 ps against 46.9 ps) and missed in the narrow one
       (57.9 ps on 14 port registers), and setup is not yet met
       (runs/routed_sixth.rst)

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR12
     - The address generators release a tile right after their last request
       on it. With ``hd_ready`` low, the count reaches zero and the segments
       are freed and rewritten before an accepted window has read them, so
       the window returns another tile's bytes.
     - high
     - A tile's last release takes effect only after every earlier window
       covering the tile has issued its last data read of it. Windows
       accepted after the release see its effect.
     - message and pipeline models, ``test=releases``
     - model and bench pass
   * - DR13
     - Overlapping layers of different widths share one map size and stripe
       setting. Changing them while the older layer is read returns zeros
       for its right-hand pixels or sends its releases to the wrong slots.
     - high
     - Map size and stripe setting are kept per layer number and a change
       is rejected while that layer has tiles or windows.
     - ``test=layers``, ``test=ahb``
     - bench passes
   * - DR14
     - With layers numbered 0, 1, 2, 3, 0 and a small last map, a window for
       the next image's tile (0, 0) of layer 0 finds the older tile (0, 0)
       still closed with equal coordinates and returns its data.
     - medium
     - Rule for the reading layer: request a window for a tile only after
       any older tile with the same layer number and coordinates has had its
       last release accepted. The hardware guarantees that a window accepted
       after that release never matches the older tile.
     - message model, ``test=layers``
     - model and bench pass
   * - DR15
     - The plan's latency table omits the registered chain address: the
       chain read follows the header read, and the first beat lands in
       cycle 13 against the limit of 12.
     - high
     - The chain memory is indexed by tile slot and read beside the header
       in cycle 1, the mask address is registered in cycle 2.
     - ``test=latency`` (``first_beat_cycles``), SS timing of the lookup
       paths after placement
     - bench passes (12 cycles); SS timing, see runs/
   * - DR16
     - Each clock gate sits at the top of its branch, so after the tree is
       built its clock pin is about 130 ps ahead of the registers, and the
       ICG's setup time is 80 to 130 ps at SS. Enables formed from a macro
       read or from the bank grants (window slot entries, staging words)
       missed by up to 430 ps on the first clock tree.
     - high
     - Staging words stay in place behind pointers, so the grant steers no
       enable; header fields reach the slot and queue registers through
       muxes; the tree is built with balanced levels. The specification
       states the enable budget.
     - setup after the clock tree and after routing, runs/
     - see runs/
