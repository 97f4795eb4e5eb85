Testbench
=========

The top-level testbench ``tile_cache_tb`` (tb/tile_cache_tb.sv) drives the
block only through its ports and checks every output against a
transaction-level reference model (model/tile_cache_model.sv). Both were
written from the specification, the interface description and the team's
model cases, without reference to the unit RTL. The design stands once, as
``dut``, with ``WINDOWS`` at its default (4) unless the bench is built with
``VFLAGS=+define+TB_WINDOWS=n``.

Structure
---------

- One ``always`` block on ``clk`` takes every handshake of a cycle in a
  fixed order (tile beats, windows, releases, halo data), hands each to the
  model and then drives the next transfer from the stream queues. A window
  and a release taken in one cycle count the window as earlier, as the
  ordering rules say.
- One ``always`` block on ``hclk`` is the AHB-Lite master and sequences the
  fabric reset. It runs a list of transfers back to back, each address phase
  in the previous data phase, and can start a list in the first cycle after
  a fabric reset or assert a reset a given number of edges into a transfer.
- The test sequences are methods of a class, so that each is compiled once.
  They push tiles, windows and releases into queues and wait on the
  monitors. Window batches are built so that their tiles have distinct
  slots, at most 15 readers each and fit in the 256 segments. Each window
  releases its tiles after its last beat unless the sequence releases them
  itself.
- A streamed layer sends each window's releases right behind its request,
  so windows never wait for the releases of earlier windows. Its writer
  sends the tiles in the order of their first window and starts a tile only
  while the tiles it counts stay within 256 segments. A tile counts from its
  push until ``rl_ready`` rises again after its last release, which is when
  that release has taken effect.
- Traffic comes from a private xorshift generator seeded by ``+seed``, so a
  run repeats whatever the simulator does with ``$urandom``. Inputs carry
  random values while their valid is low, and the layer, coordinates and
  reader count of beats 1 to 15 are random.

Reference model
---------------

The model keeps what is seen at the ports: for every (layer, x, y) a list of
tile records in the order they were written, the reader count of each, the
windows in flight with the map size of their layer at acceptance, the
sticky error bits, the per-layer configuration and the segment count of
every resident tile (one mask word and the padded records per row, eight
words a segment). Compression and row layout are not modelled beyond the
segment count.

- A window takes, for each tile it covers inside the map, the oldest record
  of those coordinates that no accepted release has freed. When there is
  none, it takes a placeholder that the next write of those coordinates
  fills. Its beats are then fixed: zero outside the map, else the record's
  pixel, and a beat returned before its record was written is a mismatch.
- A release takes one reader off the same record at its handshake. At zero
  the record is freed for every window accepted later. A release with no
  record is a bad release. A release sent before the tile's first beat,
  behind a window that waits for it, is counted against the tile when it
  arrives.
- The model refuses a sequence whose outcome the specification leaves to
  internal timing, such as a release with no earlier window of a tile that
  closed less than 200 cycles ago. Such a sequence stops the run as a bench
  fault, so every outcome that is checked is one the specification fixes.
- Configuration writes, the clear command and RW1C follow the register map.
  A configuration write is rejected while the layer has a resident tile or a
  window in flight, and a stripe outside 2 to 4 is rejected.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - where
   * - every halo beat against the model: data, ``hd_last``, ``hd_id``,
       order, and no beat without a window
     - every run
   * - ``hd_valid`` held and ``hd_data``, ``hd_last``, ``hd_id`` stable while
       not ready
     - every run
   * - no unknown ready or valid after reset, no unknown halo data while
       valid
     - every run
   * - ready and valid outputs low during ``rst_n``, at every edge and right
       after its assertion, and no transfer taken
     - every run
   * - HREADYOUT high with OKAY during ``ahb_hresetn``, zero-wait OKAY for
       IDLE, BUSY and unselected transfers, the two-cycle ERROR response
     - every AHB transfer
   * - STATUS, ERROR, FREE_SEGMENTS and RESIDENT_TILES against the model
       whenever the block is idle
     - every batch and case
   * - a watchdog on the cycle count, and a limit on every wait. Streamed
       layers and the release cases fail after 2,000 cycles without any
       handshake and print STATUS
     - every run
   * - held fields of the register bridge: at a capture by one half, no field
       that it loads (``request_toggle``, ``request_address``,
       ``request_write``, ``request_wdata``, or ``acknowledge_toggle``,
       ``response_rdata``, ``response_error``) has changed since the
       loading half's synchronizer first stage sampled the toggle. The
       fields are timestamped at every change, and a capture is an edge two
       or three edges after that sampling at which the capture registers
       take the fields' values. The check is in tb/bridge_probe.sv, bound
       into the bench by ``make bridge-probe`` only, since the sign-off
       bench must not reach inside the design
     - ``test=resets`` and ``test=ahb`` in ``make bridge-probe``
   * - after every main reset, ``wr_ready``, ``rq_ready`` and ``rl_ready``
       rise after the same ``clk`` edge, and the window offered during the
       reset is taken in that cycle
     - ``test=resets``

Runs
----

Runs are named by their plusargs. Each ends with ``BENCH PASS`` only if
every check passed, and otherwise prints ``BENCH FAIL`` with the first
mismatch and stops. ``+period_ns`` sets the ``clk`` period (937.5 ps by
default). ``hclk`` runs at 2.5 ns with its own phase.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - what it covers
     - answers
   * - ``test=workload``
     - Layer 0 (32 x 24 pixels, b = 3) is written, then windows of random
       size and position across tile edges stream out of it while layer 1
       (32 x 64 pixels, b = 3) streams in, with ``wr_valid`` and
       ``hd_ready`` high. In and out rates are measured over 2,000 cycles of
       that overlap. Layer 1 is then read with random ``hd_ready`` and every
       tile released. Prints ``in_rate_pct``, ``out_rate_pct`` and the
       steady window in ns for the power activity.
     - DR7, throughput
   * - ``test=latency``
     - Windows of every size 1 to 8 by 1 to 8 on closed tiles, one at a
       time with nothing else in flight, a third of them starting at pixel 3
       of a tile, and four one-pixel windows at pixel 3 of a dense row.
       Prints the largest ``first_beat_cycles``, counted from the edge that
       takes the request to the edge that first sees ``hd_valid``. Then the
       last beat of a tile is placed from 16 cycles before to 4 cycles after
       a window on it. Last, windows of 3x2 pixels on tile corners (layer of
       64 x 32 pixels, b = 4) are requested back to back with their releases
       held, as in ``test=spanning``, and the run fails if its draw returns
       fewer beats per 100 cycles over 1,000 cycles than the least of the
       no-release range in the 3x2 row of the specification's table (91.7 at
       ``WINDOWS`` = 4, 91.0 at 16), a least over the table's seeds only.
       At other settings the table gives no figure and the rate is printed
       unchecked. Prints
       ``span_corner3x2_rate_pct``.
     - DR2, DR6, DR15, read path rate
   * - ``test=resets +verilator+rand+reset+2``
     - Both resets at their minimum length (10 ns and 4 ``hclk`` cycles) from
       a random power-up state, then each alone in mid-traffic, with a tile,
       a window, a release and an AHB access offered in the first cycle after
       each. Configuration and tiles are cleared by ``rst_n`` and kept by
       ``ahb_hresetn``, whose first-cycle write must be taken. A main reset
       with ``test_mode`` high must bring every ready output up one or two
       ``clk`` edges sooner than the functional reset before it. Then each
       reset alone in each ``hclk`` cycle of a bridge write and of a bridge
       read, after odd and even access counts, with a replayed write or clear
       made visible. Eight main resets of 10 to 19 ns are removed at eight
       phases of ``clk``. The bus reset alone is asserted at edges 1 to 6 of
       a LAYER_SIZE[3] write, whose request is issued at edge 2, at each of
       the three phases of ``hclk`` against ``clk``, and the main reset alone
       in 0.25 ns steps from edge 3 to edge 7 of an ID read, around its
       acknowledge. Last, an ID read starts 0 to 10 ``hclk`` edges after
       each kind of reset at three phases. Prints
       ``ahb_first_access_rst_n_hclk``, ``ahb_first_access_hresetn_hclk``
       and ``ahb_first_access_both_hclk``, the longest data phase of that
       read, and ``ahb_error_last_edge_after_rst_n``, the last ``hclk`` edge
       after the rise of ``rst_n`` at which a read can start and be answered
       ERROR.
     - DR4, DR5, DR9
   * - ``test=ahb``
     - Every register at its address and its reset value, reserved bits,
       writes to read-only registers, RW1C with every error bit set, IDLE,
       BUSY and unselected transfers followed by reads, back-to-back
       transfers, ERROR for unmapped and unaligned addresses, other sizes and
       accesses during ``rst_n``, configuration rejected while a layer has a
       tile or a window, and b outside 2 to 4. Then single and back-to-back
       accesses while every stream is busy, which print
       ``ahb_data_phase_hclk``, the longest data phase in ``hclk`` cycles.
     - DR5, DR7, DR13
   * - ``test=edges``
     - Maps of 13 x 10, 6 x 19, 1 x 1 and 2047 x 5 pixels at b = 2, 3, 4
       and 4. Windows of every size at the four corners, windows wholly
       outside the map, negative positions down to -2048 and windows at the
       far edge of the widest map.
     - zero pixels outside the map
   * - ``test=writing``
     - Windows on a tile being written, slot reuse between rows 3 and 19 at
       b = 3, a tile whose last word is an all-zero row's mask word in bank 3
       while windows read bank 3 in every beat, and layers 0, 1 and 2 with
       equal coordinates and interleaved windows. Rows of nine words, whose
       mask word and ninth word reach one bank in the same cycle, are placed
       so that this happens in each of the eight banks, once alone and once
       while windows on dense tiles read the banks. Then the slot sweep: at
       b = 2, 3 and 4, for layers 0 and 1, every one of the 256 slots holds a
       tile while a zero-reader tile for the same slot must wait at the
       writer, takes the next tile at once after that tile's close, and is
       looked up again after a clear that left a tile in it, with the window
       waiting across the close of the new tile.
     - DR3, DR8, DR12
   * - ``test=exhaustion``
     - 56 dense tiles: the writer stalls inside the 52nd with FREE_SEGMENTS
       at 0 and resumes as windows release. A whole 3x3 layer at b = 4 with
       incompressible tiles completes. Segments full of tiles that no window
       frees and a window on the stalled tile set STATUS.DEADLOCK, and a
       reset recovers. The deadlock is repeated with the stalled tile in
       slot 5 of layer 0 and slot 240 of layer 1, each after two
       zero-reader tiles closed there, so that the close count sampled by
       the window has bit 1 set, and STATUS must read DEADLOCK six times in
       a row.
     - DR1
   * - ``test=releases``
     - Releases of a tile never written, of a freed tile, with the slot's
       other layer and with its other coordinates set BAD_RELEASE and leave
       the resident tile alone. The clear command is rejected while a tile
       is written, a window waits or a release waits, and taken while idle.
       A release right after the last request with ``hd_ready`` low holds
       the tile while a tile for the same slot waits at the writer. A release
       of a tile still being written waits for its close. Last, the working
       set example of the specification is streamed: a 3x3 layer of 16 x 12
       tiles at b = 4 with no zero byte, one 6x6 window per tile in raster
       order, each followed by the releases of the tiles it covers.
     - DR12
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - Six rounds of random configuration, tile kinds, window sizes and
       positions on up to four layers, random gaps on every stream and random
       ``hd_ready``, with bad releases and clear commands between rounds.
       Then four streamed rounds of 40 random windows on a layer of at most
       48 tiles whose columns or rows share slots, with the release port
       slower than the request port. Once a window covers the newer tile of
       a slot, no later window covers the older one.
     - DR7
   * - ``test=layers``
     - Two overlapping layers of different widths and stripes, with
       configuration writes rejected while both are busy and accepted after.
       Layers 0, 1, 2, 3 and 0 again with a small last map, where the next
       image's window on layer 0 tile (0, 0) follows the accepted last
       release of the older tile while that release still waits.
     - DR13, DR14
   * - ``test=ordering``
     - The cases of the interface's table of requests that meet: a window on
       a slot held by another tile, a window and a release in one cycle,
       three releases back to back and a first beat on a busy slot. A release
       taken while a window that does not cover its tile waits in the port
       register, with the window slots full of windows that wait for that
       release: four windows that end short of the tile's column, and two in
       its column four and eight tile rows below it. Then the model cases MC1
       to MC8. Last, the oldest window waits for a tile B whose slot an
       earlier window's tile holds, and the releases of the window's tiles
       above B are taken ahead of the release that frees B's slot, so they
       must take effect once the window has read those tiles. The window
       covers one tile, three tiles and two tile rows above B. Then two
       cases on layer 0 at 64 x 64 pixels, b = 3, where U = (0, 0) and
       V = (8, 0) share slot 0 and T = (0, 1) has two readers. In the first,
       T and V are resident, U waits at the writer, windows W1 (on T), WV
       (on V) and W2 (pixels (0, 3) in U and (0, 4) in T) are requested and
       the releases T, V, T and U follow from the cycle after W2's
       handshake. In the second, T and U are not written yet, windows WV,
       W2 (on U) and W3 (on T) are requested, the first release of T comes
       after W3's handshake and before any beat of T, then V, T and U, and
       T and U are written after it.
     - MC1 to MC8, DR1, DR2, DR3, DR8
   * - ``test=spanning``
     - Windows that each span several tiles, with the request port kept
       full and ``hd_ready`` high, on one resident layer (64 x 32 pixels,
       b = 4) and no tile written meanwhile. Four phases, each with the
       layer written for its windows, which sweep the map in raster order
       and release their tiles: 4x4 pixels on one tile (the comparison),
       4x4 pixels across a tile corner (2x2 tiles), a tile with a one-pixel
       halo (6x6 pixels, 3x3 tiles) and 8x8 pixels (3x3 tiles). Halo beats
       per 100 cycles are counted over 4,000 cycles from 300 cycles after
       the first beat, and the run fails if the request queue runs dry
       in them. Prints ``span_<shape>_rate_pct`` for each phase.
       ``+span_small`` adds windows of 2x2, 2x4, 3x2 and 4x2 pixels on a
       tile corner, 1x2 and 2x1 across a tile edge, and 1x8 and 8x1 over
       three tiles, over 1,000 cycles each, since the 15 readers of a tile
       last no longer. ``+span_hold_releases`` holds each phase's releases
       until its windows have returned, so the small windows run with no
       release. ``+span_shape=<shape>`` runs one small shape alone, and
       ``+span_column`` and ``+span_row`` place the first pixel of every
       small window at that column and row of its first tile.
       ``+span_data=<kind>`` writes every tile that a small window reads with
       one kind of data and the other tiles empty: ``zero``, ``sparse`` (up
       to four nonzero bytes a pixel), ``half`` (each byte nonzero with a
       chance of one half), ``mixed`` (each byte nonzero with a chance drawn
       for the tile from 0 to 100%) or ``dense`` (no zero byte). Only 32
       tiles with no zero byte fit in the segments beside the rest of the
       layer, so the windows read at most 32 tiles and are counted over 300
       cycles from 50 cycles after the first beat, and the run fails if a
       tile that a window reads does not fit. None of these is in the run
       list. In ``test=workload``,
       ``+workload_dense`` writes tiles with no zero byte while 8x8
       windows are read at full rate, for the write rate of incompressible
       tiles; it is not in the run list either.
     - halo rate of windows over several tiles at the built ``WINDOWS``

The runs take about 8 s together on RTL at ``WINDOWS`` = 4 when every run
completes, of which the slot sweep in ``test=writing`` takes 2 s, and about
14 s at ``WINDOWS`` = 16. ``test=spanning`` takes about 1 s more. The
sign-off bench takes at most twelve runs, which design.json's bench
plusargs fill, so ``test=spanning`` is a measurement run of ``make runs``
alone (``MEASURE_RUNS`` in tb/Makefile) and ``signoff run`` leaves it out.

Model cases
~~~~~~~~~~~

Each model case is a directed sequence in ``test=ordering``, with layers 0
and 2 at 64 x 64 pixels and b = 3 unless the case says otherwise. Ports that
a case puts in one cycle are held and let go together, and a port that a
case puts in a later cycle waits for the handshake before it.

- MC1 releases right after a one-pixel window with ``hd_ready`` held, offers
  the next image's tile at once and lets ``hd_ready`` go after 30 cycles.
- MC2 places the last beat of tile A from 12 cycles before to the cycle of
  the window and release, and requests the next image's window 1 to 6
  cycles later.
- MC3 sends a window and a release in one cycle before the tile exists.
- MC4 places the window 0 to 4 cycles after a release that leaves one
  reader.
- MC5 is the close sweep with the last beat from 16 cycles before to 12
  cycles after the request.
- MC6 reads row 3 of a tile whose last word is an all-zero mask word while
  bank 3 is read in every beat, then repeats with the tile written with no
  readers and another tile written at once.
- MC7 requests a layer 2 window while layer 0's tile holds the slot, before
  and after the release.
- MC8 breaks the segment rule with W1 on the stalled tile ahead of W2 and
  expects STATUS to read 0xF, then keeps the rule and expects DEADLOCK to
  stay 0.

Results
-------

The results below are from the twelve sign-off runs and ``test=spanning``
on the RTL of the commit that carries this page, at ``WINDOWS`` = 4 (the
design's default, which the sign-off bench builds) and with
``VFLAGS=+define+TB_WINDOWS=16``. Every run passes at both settings.

.. list-table::
   :header-rows: 1

   * - run
     - ``WINDOWS`` = 4
     - ``WINDOWS`` = 16
   * - ``test=workload``
     - ``in_rate_pct`` 100.00, ``out_rate_pct`` 99.55 (limits 98)
     - 100.00, 99.90
   * - ``test=latency``
     - ``first_beat_cycles`` 12 (limit 12), ``span_corner3x2_rate_pct``
       99.20 (least 91.7)
     - 12, 100.00 (least 91.0)
   * - ``test=resets +verilator+rand+reset+2``
     - ``ahb_first_access_rst_n_hclk`` 10, ``ahb_first_access_hresetn_hclk``
       11, ``ahb_first_access_both_hclk`` 10,
       ``ahb_error_last_edge_after_rst_n`` 3
     - 10, 11, 9, 3
   * - ``test=ahb``
     - ``ahb_data_phase_hclk`` 7
     - 7
   * - ``test=edges``, ``test=writing``, ``test=exhaustion``,
       ``test=releases``, ``test=layers``, ``test=ordering``,
       ``test=random +seed=1``, ``test=random +seed=2``
     - pass
     - pass
   * - ``test=spanning``
     - every ``span_<shape>_rate_pct`` 100.00
     - 100.00

``test=random`` with seeds 3 to 7 passes at both settings too.

The release cases, the streamed working set, the streamed random rounds,
the ready-rise check and the held-field check were each seen to fail on the
RTL of commit 7481ad2, which held every release behind earlier windows,
reset ``rq_ready`` to 0 and cleared the bridge's held fields at once:

.. list-table::
   :header-rows: 1

   * - check
     - first failure printed on that RTL
   * - case 1 (``test=ordering``)
     - releases of T, V, T and U offered from the cycle after W2: no
       transfer for 2000 cycles, STATUS 0xE
   * - case 3 (``test=ordering``, with case 1 left out)
     - release of T before its first beat, then V, T and U: no transfer for
       2000 cycles, STATUS 0xE
   * - streamed working set (``test=releases``)
     - passes at ``WINDOWS`` = 4; at 16 it stops after 8,900 cycles with
       STATUS 0xC, 17 windows in flight and 255 segments counted at the
       writer
   * - streamed random rounds (``test=random``)
     - seed 1: round 1, 9 x 1 tiles at b = 3, no transfer for 2000 cycles,
       STATUS 0xE; the other seeds and setting stop the same way
   * - ready rise (``test=resets``)
     - ``wr_ready``, ``rq_ready`` and ``rl_ready`` first high 3, 4 and 3
       ``clk`` edges after ``rst_n``, window taken at edge 4
   * - held fields (``make bridge-probe``, ``test=resets``, with the
       ready-rise check left out)
     - ``request_toggle``, ``request_address``, ``request_write`` and
       ``request_wdata`` cleared by the bus reset 29 ps before the clk
       half's capture; ``response_rdata`` and ``response_error`` cleared by
       the main reset between the hclk half's sampling and its capture

Fault found by the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The last case of ``test=ordering`` found a fault in the reworked halo
engine. The window at pixel (12, 3), 1 x 8 pixels, reads tile (3, 0) with
its first beat and then waits for tile (3, 2), which waits at the writer for
the slot of tile (3, 18). ``done_tiles`` marks the tiles that the oldest
window has read and is cleared by ``retiring``, one cycle after the previous
window's last read. When the new oldest window finished a tile in that same
cycle, the clear won over ``tile_done`` and the bit was lost, so the release
of (3, 0) was held, the release of (3, 18) queued behind it was never taken
and the run stopped at its wait limit. ``done_tiles`` now loads the new bit
when both happen in one cycle, and the run passes.

Checks seen to fail
-------------------

Each check was run once against a corrupted expectation, selected by
``+inject``, which is not in the run list.

.. list-table::
   :header-rows: 1

   * - plusarg
     - corruption
     - first failure printed
   * - ``+test=workload +inject=data``
     - bit 0 of the 41st expected beat
     - data mismatch of window 4, beat 5
   * - ``+test=edges +inject=last``
     - expected ``hd_last`` of the 30th beat
     - ``hd_last`` 0, expected 1
   * - ``+test=latency +inject=id``
     - returned ``hd_id`` bit 0
     - ``hd_id`` mismatch of window 0
   * - ``+test=ahb +inject=register``
     - bit 0 of every expected register value
     - ID reads 0x54430100, expected 0x54430101
   * - ``+test=random +seed=1 +inject=protocol``
     - halo data stability while not ready
     - halo data changed while not ready
   * - ``+test=resets +inject=reset``
     - ready and valid low during ``rst_n``
     - reported during ``rst_n``
   * - ``+test=writing +inject=watchdog``
     - watchdog at 3,000 cycles
     - watchdog after 3,000 cycles
   * - ``+test=releases +inject=rule``
     - a release of a tile being written with no window
     - bench sequence outside the reading rules
   * - ``+test=spanning +inject=data``
     - bit 0 of the 41st expected beat
     - data mismatch of window 2, beat 8

The cases added for coverage and mutants were each seen to fail once against
a copy of the RTL under build/ with one fault put in, which is not kept:

.. list-table::
   :header-rows: 1

   * - run
     - fault in the copy
     - first failure printed
   * - ``test=resets``
     - reset synchronizer bypass removed
     - ready outputs high 4 edges after ``rst_n``, 4 without ``test_mode``
   * - ``test=writing``
     - room check for a mask word and a ninth word in one bank stuck at 0,
       in each of banks 4 to 7 in turn
     - nine-word rows in every bank did not complete
   * - ``test=ordering``
     - band check of the window in the port register inverted
     - release behind a window in the port register did not complete
   * - ``test=ordering``
     - ``done_tiles`` corrected and ``request_tile_end`` stuck at 0
     - release of a tile that the oldest window has read did not complete

Coverage
--------

``signoff run signoff/tile_cache.toml --only coverage`` merges the twelve
runs.

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - as in commit da2f075
     - 100% (1,177 of 1,177)
     - 99.8% (484 of 485)
   * - with the ``test_mode`` reset, nine-word rows and port windows
     - 100% (1,205 of 1,205)
     - 100% (516 of 516)
   * - with the release cases, the streamed rounds and the ready-rise
       check, on the RTL after commit 31219b0
     - 100% (1,219 of 1,219)
     - 100% (526 of 526)

The one branch missed before was the ``test_mode`` arm of the reset
synchronizer. There are no exclusions. Merged figures hide a generate loop
that a run reaches for some indices only, which is how the bank 4 to 7 case
below went unseen.

Mutants
-------

``signoff run signoff/tile_cache.toml --only mutants`` draws its mutants
from the RTL as it stands, so the RTL of each row below is its own.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - as in commit da2f075
     - 28 of 30 (2 proved equivalent)
     - 17 of 20
     - 5
   * - with the ``test_mode`` reset, nine-word rows and port windows
     - 29 of 30 (2 proved equivalent)
     - 18 of 20
     - 3
   * - the same bench and the RTL of commit d761a73
     - 29 of 30 (2 proved equivalent)
     - 18 of 20
     - 3
   * - the same bench and the RTL of commit 59813a9 (header check and
       staging room check off the word enables)
     - 29 of 30 (2 proved equivalent)
     - 18 of 20
     - 3, the same three
   * - the bench with the release cases, the streamed rounds and the
       ready-rise check, and the RTL with the release, bridge and request
       port changes (``signoff run --only lock,design,bench,mutants,coverage``
       on main after commit 31219b0)
     - 29 of 30 (2 proved equivalent)
     - 19 of 20
     - 2

The slot sweep in ``test=writing`` and the low-slot deadlock in
``test=exhaustion`` were added for survivors of an earlier draw that touched
slots the bench never used. The rework of the write staging and the halo
engine brought three more, which the bench now catches:

- ``line_staging.v`` room check for a mask word and a ninth word in one bank
  stuck at 0. Dense tiles put their nine-word rows in banks 0 to 3 only, so a
  fault in banks 4 to 7 left every run passing. The nine-word rows in
  ``test=writing`` reach every bank, and the writer hangs.
- ``halo_engine.v`` band check of the window in the port register inverted.
  The port windows of ``test=ordering`` lay in the released tile's band row,
  where the check gives the same answer either way. With the port window
  four or eight tile rows below the tile, the fault holds the release behind
  it and the run deadlocks.
- ``descriptor_queue.v`` ``request_tile_end`` stuck at 0. No release used to
  depend on the oldest window's reads of a tile before the window retired.
  The last case of ``test=ordering`` does, and hangs with the fault. It was
  seen to do so against a copy of the RTL under build/.

Two survivors remain, and we see no port behaviour that tells them apart:

- ``bridge_target.v`` capture cycle inverted in the command gate enable, so
  the command registers load in every cycle but the capture cycle. The held
  address and write data are stable for at least one clk edge before they
  are captured, and the hclk half now keeps them through its reset until
  the clk half is in reset too, so the capture one edge early gives the
  same values.
- ``tile_slot_table.v`` close count bit 1 stuck at 1 in slot 79. The count
  still changes at every close, so a waiting window sees each one. Two
  closes of one slot between a lookup and its compare cannot happen, since a
  tile takes 16 beats.

The survivor of the earlier draws in ``release_path.v`` (close during the
release check stuck at 0) is now caught: a release held before its tile
closes meets that close in its check (case 3 of ``test=ordering``).

A fault outside the draw, run on a copy of the RTL under build/ at commit
4fcc9be with the bench of the commit that carries this page:

- ``lookup_arbiter.v`` look-ahead requests declared one bit short
  (``wire [WINDOWS-1:1] lookahead``), which drops the last window slot's
  request. That slot's later headers are then looked up only while the
  sequencer walks it. Every beat still matches the model, so only the rate
  shows the fault. At ``WINDOWS`` = 4 the 3x2 windows of ``test=latency``
  return 82.70 beats per 100 cycles against 99.20 without it, under the
  least of 91.7, and the run fails. Every other run passes, the workload
  with ``out_rate_pct`` 99.25 against the limit of 98. At ``WINDOWS`` = 16
  the fault touches one slot in sixteen, the 3x2 windows return 91.40 and
  ``test=latency`` passes (least 91.0), so there the fault goes unseen.

Not checked
-----------

- Unknown values can not occur in Verilator's two-state simulation, so the
  checks for unknown outputs only act in four-state simulation.
- Of the specification's small-window rates, only one draw of 3x2
  windows without releases is checked, against the least of the table's
  3x2 row, at ``WINDOWS`` = 4 and 16 (``test=latency``). The other shapes,
  and the 100.00 of windows over 2x2 and 3x3 tiles, are measured by
  ``test=spanning`` and not checked.
- The AHB response-shape checks (ERROR held one cycle, HRESP outside a data
  phase) were not run against a bad response.
- STATUS is compared only when the block is idle, and during the held
  release, the stalled writer and the deadlock, where its bits are fixed.
- The held-field check knows the clk half to be in reset only from
  ``rst_n`` (low, and two edges after its rise) and the hclk half never, so
  a capture that a half in reset makes of values equal to the cleared fields
  would be reported. On the bridge that keeps its fields through a
  one-sided reset it passes, and ``make bridge-probe-fails`` shows it
  failing on two copies of the RTL that clear one half's fields at the first
  edge of its reset (tests/cases/bridge_bad).
- The writer gate of the streamed layers counts a tile until ``rl_ready``
  rises after its last release, which assumes that ``rl_ready`` is low
  while a release is in the path.
- Scan ports are held at 0 and ``scan_out`` is not looked at.
  ``test_mode`` is high only for one main reset in ``test=resets``.
- Verilator evaluates the reset bypass in the clocked logic that it
  schedules on ``clk`` and on the fall of ``rst_n``, so with ``test_mode``
  high the reset is removed at the first ``clk`` edge after ``rst_n`` rises,
  not at the rise. The check accepts the ready outputs one or two edges
  sooner than without ``test_mode`` for that reason, and does not tell the
  two apart.

Running
-------

From the project root, ``make -f tb/Makefile runs`` builds the bench with
Verilator and runs every plusarg set, and ``make -f tb/Makefile run
RUN="+test=ahb"`` runs one. The RAM models of the platform OR a write into
the old word, so the makefile makes corrected copies under build/bench/.
``VFLAGS`` passes options to Verilator and ``BUILD`` moves the build, so
``make -f tb/Makefile run BUILD=/var/cache/exp11_bench/w8
VFLAGS=+define+TB_WINDOWS=8 RUN="+test=spanning"`` runs the design at
``WINDOWS`` = 8 without touching the built bench.
