Protocol models
===============

The tile protocol (write, close, lookup, wait, release, free, reuse of the
slot) orders the accesses to one memory, so we check it in Murphi before the
tracker and header store RTL. There are two models in model/murphi. The
message model, ``tile_protocol.m``, has every unit exchange messages with no
timing. The pipeline model, ``tracker_pipeline.m``, fires one rule per clock
cycle and holds the slot state table, the close counts, the window wait
entries, the header port and the release path. ``make model`` runs both with
rumur outside CI. Each run prints its state count and time. Every
counterexample below except the three of the three-tile workload is a
directed case in Model cases for the testbench.

Message model
-------------

Two tiles share one slot. Tile 2 is either the next image of tile 1's layer
(equal layer and coordinates) or the layer 2 tile with tile 1's coordinates,
which the start state chooses. Each tile is written with a reader count of
0, 1 or 2 and needs two segments, so it crosses one segment boundary. Two
segments is the fewest at which the second tile must take segments freed by
the first. Two windows and up to four releases are requested by a software
agent that keeps the rules for the reading layer (see below).

The messages are the first beat, segment request and grant, write words,
close, lookup, header response, wait, wake, release, free and segment
return, and the first beat of the next tile on the freed slot. Each message
sits in its own channel until its receiver takes it, and a receiver that
gets a message its state does not expect stops the run with ``error``: a
grant to a writer that is not waiting, a close for a slot that is not being
written, a header response or wake to a window that is not looking up or
waiting, a second wake for one wait and a segment freed twice. A window
reads one word per segment. The first read is the lookahead mask read and
the others wait until every older window has finished, as in the in-order
data pipeline.

In a second configuration tile 2 is tile 1's neighbour in another slot and
there are three segments, one fewer than both tiles need. This is the
segment exhaustion of DR1 in the design review at its smallest size.

A third configuration has three tiles. Tile 1 and tile 3 share slot 0,
tile 2 is the neighbour in slot 1, and the writer writes them in that order,
so tile 3 starts only when tile 1's last release has freed the slot. Tile 2
has two readers and the others one, tile 3 differs from tile 1 in layer, and
there are four segments, so only the slot holds tile 3 back. This is the
smallest workload in which a release held on one tile can hold up the
release that another tile's window waits for. The software may release a
tile before its close when a window requested earlier covers it, and with
``EARLY_RELEASE`` false it releases only closed tiles.

The release path takes one release at a time. Its check reads the slot's
header. While a window accepted before the release (or with it) covers the
release's tile and has not read it, a release that finds the tile closed,
matching and with more than one reader takes effect at once, and any other
release is held. A held release is checked again when a tile closes in its
slot and when those windows have read the tile. With no such window the
release takes effect as the check finds it, and a tile that is not resident
stops the run as a bad release.

Pipeline model
--------------

One slot holds tile 1 and then tile 2 (same choice of tile 2 as above), with
two window slots, two window requests and the reader counts of the message
model. Each cycle takes an input on the request port, the release port and
the write port, decides whether the oldest staged word drains, and picks the
header port's user. The header and the chain word are read together (the
chain memory is indexed by slot), so a lookup or a release read takes the
port for one cycle and a close write for one cycle. The release write-back
takes it in the cycle after the release read. In any other cycle, any user
that asks, or none, may be picked, which stands for accesses to other slots. The checks
therefore hold for any priority of the header port, including the one in
the specification.

.. list-table::
   :header-rows: 1

   * - cycle after the request
     - window slot
   * - 0
     - request handshake, window slot loaded
   * - 1
     - header and chain read, close count sampled with it
   * - 2
     - state and coordinate check, then the mask read or a wait entry
   * - 3
     - mask word read (bank 0), ahead of write words
   * - 4, 5
     - popcounts, prefix sums
   * - 6
     - data read (bank 1) when the window is the oldest in flight

A tile is two words. Word 0 stands for row 0's mask word and word 1 for the
tile's last word, in the tile's first and second segment. The packer stages
each word and the staged word drains only in a cycle in which no window
reads its bank. The close is requested when the staged word count reads 0,
and it writes the header and chain word, marks the slot closed and advances
the close count at the end of the cycle. The release path holds one release
at a time. It reads the header and chain in one cycle, noting whether a
window accepted before the release or in its cycle covers the tile and has
not issued its last data read. In the next cycle it checks the header and
writes back, freeing the slot and both segments at zero. If such a window
was noted, only a release that finds the tile closed, matching and with more
than one reader writes back, and any other release is held. A held release
leaves the header port free, and it reads again after a close in the slot
(also a close in its check cycle) or once the noted windows have issued their
last data reads. The release port is ready while the path is empty or
writing back, which allows one release every two cycles with no bypass,
because the next release reads after the write-back.

A window accepted after a release does not ask for its lookup of the
release's slot while that release is in the path, as the specification
words it. With ``SEEN_BY_HOLD`` false the lookup goes ahead instead, and the
cycle 2 check sends the window to wait when a later release of its slot is
in the path. ``make model`` checks both forms.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a free segment has no owner, the segments of the tile being written
       and of a closed tile are its own, words go only into own segments
   * - data
     - tile identity is a small value kept in each bank word and header. A
       window that proceeds must find its own tile's header, and every read
       must find its own tile's data in a segment its tile owns
   * - order
     - a window that has passed its header check never sees its tile freed,
       and a window accepted after a release never matches the tile that the
       release frees
   * - close never missed (DR2)
     - a waiting window whose tile is closed and matches always has a close
       count different from its sample. Covers show closes landing 0, 1, 2,
       3 and 4 cycles after the request
   * - words in before the close (DR3)
     - a closed slot has both its words in the banks
   * - layers (DR8)
     - a layer 2 window waits behind the layer 0 tile in its slot (covered)
       and the data check above
   * - deadlock
     - rumur's deadlock detection (stuck for the message model, stuttering
       for the pipeline model, which restarts when the workload is done), a
       liveness property that the workload can always complete, and a bad
       release stops the run

The idle fields of every message, window, wait entry, release and free slot
are undefined with Murphi's ``undefine``, so they do not split states, and a
read of one is an error. Rumur has no command-line option for this. The
verifiers are generated with ``--threads 4`` and compiled with
``cc -O2 -mcx16``. Each run is killed and fails after 300 s.

Results
-------

Every constant that switches a rule is true in the specified design, and
make also runs each one switched off, where the run must stop with the error
named. The figures are from one ``make model`` run of the models at commit
b01e2cd on the project machine, which took 4 min 33 s including
compilation. Times are the verifier's own, rounded up to whole seconds. A
run that stops at an error explores a number of states that varies with the
thread schedule.

.. list-table::
   :header-rows: 1

   * - run
     - changed constants
     - outcome
     - states
     - time
   * - ``protocol``
     -
     - no error
     - 83,514
     - 1 s
   * - ``protocol_segments``
     - ``SHARED_SLOT=false SEGMENTS=3``
     - no error
     - 169,776
     - 3 s
   * - ``protocol_no_release_wake``
     - ``WAKE_ON_RELEASE=false``
     - no error
     - 83,514
     - 1 s
   * - ``protocol_seen_by_check``
     - ``SEEN_BY_HOLD=false RELEASE_COUNTED=true``
     - no error
     - 148,274
     - 2 s
   * - ``protocol_three_tiles``
     - ``TILES=3 SHARED_SLOT=false SEGMENTS=4``
     - no error
     - 2,680,912
     - 62 s
   * - ``pipeline``
     -
     - no error
     - 128,890
     - 41 s
   * - ``pipeline_seen_by_check``
     - ``SEEN_BY_HOLD=false RELEASE_COUNTED=true``
     - no error
     - 152,046
     - 50 s
   * - ``protocol_segment_rule``
     - ``SHARED_SLOT=false SEGMENTS=3 SEGMENT_RULE=false``
     - deadlock, 222 deadlocked states, deadlock bit set in each
     - 292,528
     - 1 s
   * - ``protocol_release_order``
     - ``TILES=3 SHARED_SLOT=false SEGMENTS=4 RELEASE_ORDER=false``
     - deadlock, tile 2's last release ahead of tile 1's
     - 554,545
     - 2 s
   * - ``protocol_release_at_once``
     - ``TILES=3 SHARED_SLOT=false SEGMENTS=4 EARLY_RELEASE=false RELEASE_AT_ONCE=false``
     - deadlock, tile 2's first release held behind its window
     - 672,371
     - 2 s
   * - ``protocol_recheck_on_close``
     - ``TILES=3 SHARED_SLOT=false SEGMENTS=4 RECHECK_ON_CLOSE=false``
     - deadlock, release offered before tile 2's close stays held
     - 1,149,947
     - 4 s
   * - ``protocol_release_hold``, ``pipeline_release_hold``
     - ``RELEASE_HOLD=false``
     - window loses its tile (MC1)
     - 3,734, 23,607
     - 1 s
   * - ``protocol_release_seen``, ``pipeline_release_seen``
     - ``RELEASE_SEEN=false``
     - window proceeds on the older tile (MC2)
     - 13,694, 76,565
     - 1 s
   * - ``pipeline_same_cycle_before``
     - ``SAME_CYCLE_BEFORE=false``
     - bad release (MC3)
     - 1,380
     - 1 s
   * - ``protocol_wake_on_release``
     - ``SEEN_BY_HOLD=false RELEASE_COUNTED=true WAKE_ON_RELEASE=false``
     - waiting window never woken (MC4)
     - 20,322
     - 1 s
   * - ``protocol_release_counted``, ``pipeline_release_counted``
     - ``SEEN_BY_HOLD=false``
     - waiting window never woken (MC4)
     - 20,966, 83,721
     - 2 s
   * - ``protocol_close_sample``, ``pipeline_close_sample``
     - ``CLOSE_SAMPLE=false``
     - close missed (MC5)
     - 12,418, 19,615
     - 1 s
   * - ``pipeline_close_after_drain``
     - ``CLOSE_AFTER_DRAIN=false``
     - slot closed with a word staged (MC6)
     - 5,307
     - 1 s
   * - ``pipeline_layer_compare``
     - ``LAYER_COMPARE=false``
     - layer 2 window proceeds on the layer 0 tile (MC7)
     - 63,633
     - 1 s

Most of the time of the pipeline runs and of ``protocol_three_tiles`` goes
to rumur's liveness pass, which is single-threaded. The searches themselves
take about 2 s and 10 s.

Counterexamples and fixes
-------------------------

- With the plan's release, which took effect at its read-modify-write, a
  window accepted before the release passes its header check and the tile is
  freed after its mask read but before its data read (pipeline: window in
  cycle 0, release in cycle 1, tile freed at the end of cycle 3). Fix: a
  release that frees its tile is held until earlier windows on it have issued
  their last data read.
- Once the release is held, a window for the next image's tile, accepted
  after the older tile's last release, finds the older tile closed with equal
  coordinates and proceeds on it. Fix: a window accepted after a release
  holds its lookup of the release's slot until the release takes effect.
- If windows accepted in the release's own cycle counted as later, a window
  and the release of its tile in one cycle, before the tile is closed, let
  the release act on a slot that is still being written. Fix: such a window
  counts as earlier, as the ordering rules state.
- Where a window is sent to wait by the cycle-2 check instead of holding its
  lookup, a release that only decrements the count gives no close, so the
  window waits for ever. A wake sent only to wait entries already loaded is
  lost when the release takes effect between the header read and the entry
  load. Fix, for that form only: the release effect advances the close count.
- Without the close count sample, a close in the cycle after the header read
  is missed and the window waits for ever (DR2).
- A slot closed while a word is still staged exposes the older data to a
  window that wakes on the close (DR3). With a reader count of 0 the tile is
  also freed at that close, and its staged words then land in segments that
  are already free. The close waiting for the staged count covers both.
- A header compare without the layer lets a layer 2 window proceed on the
  layer 0 tile with the same coordinates in its slot (DR8).
- With the segment rule broken, the windows and release of tile 2 are
  requested before tile 1's releases. Tile 2 stalls at its second segment,
  its windows wait, its release holds the release path, and tile 1's
  releases cannot enter it (DR1).
- With every release held while an earlier window covers its tile, the
  three-tile workload hangs even when tiles are released only once closed.
  A window on tile 3 and then one on tile 2 are requested, and tiles 1 and 2
  close. The first release of tile 2 is held, because the window on tile 2
  has made its mask read but its data read waits in order behind the window
  on tile 3. That window waits for tile 3, tile 3 waits for tile 1's slot,
  and tile 1's release cannot enter the path. Fix: a release that finds its
  tile closed, matching and with more than one reader takes effect at once.
- The same two windows, with the first release of tile 2 requested before
  tile 2 is written, hang when a held release is checked again only after
  the windows' reads. The check finds the slot still being written, and the
  release stays held after tile 2 closes. Fix: a held release is checked
  again when a tile closes in its slot.
- With tile 2's last release requested ahead of tile 1's, the same chain
  forms around a release that frees its tile and must wait. The reading
  layer must avoid this order (see the rules below).

Rules the models needed
-----------------------

The specification does not yet state these, and we propose them as rules.

- **Releases of one slot.** The reading layer requests the releases of the
  tiles of one slot in the order the tiles were written, and requests a
  release only for a tile that is closed at the handshake or that a window
  requested before it (or in its cycle) covers. Otherwise the release can
  act on the wrong tile or hold the release path for a tile that needs a
  later release.
- **Windows of one slot.** No window is requested for a tile after a window
  for a later tile of the same slot. This is the form of the first rule for
  the reading layer that the models check.
- **Order of last releases.** A release that frees its tile waits for the
  windows before it, and those read in order behind every older window. The
  reading layer therefore requests a tile's last release only after the last
  release of any tile whose slot the tile of a window in flight is waiting
  to take. Releases that leave a reader need no such order
  (``protocol_release_order``).
- **Segment rule as checked.** A window for tile t is requested only when
  the tiles written up to t, less those whose last release has already been
  requested, fit in the segments. This implies the rule in the
  specification, because a requested release never waits on a later window.
- **Deadlock bit.** STATUS.DEADLOCK reads 1 when the writer waits for a
  segment with no free in progress, the oldest window in flight waits on a
  tile with its close count equal to its sample, and the release path is
  empty or held. In 114 of the 222 deadlocked states of the segment rule run
  a younger window has its tile and waits only for the in-order data
  pipeline, or holds its lookup behind the held release, so the bit as
  specified (every window in flight waits on a tile) stays 0 there. The
  proposed bit is set in all 222 and never rises in the legal runs, where the
  specified one also rises for a cycle or two while a wake or a free is on
  its way. In the hangs of the three-tile runs the writer waits for a slot
  and not for a segment, so neither bit is set.
- **Earlier windows of a release.** The mark that ties a window slot to a
  held release is cleared when the window issues its last data read of the
  release's tile, so that a reused window slot never holds or passes the
  release by an older window's mark.
- **Close and free.** The close is requested when the staged word count
  register is 0 at the start of the cycle. A tile written with a reader count
  of 0 is freed at its close from the packer's own segment list, with no
  chain read.
- **Release wake.** Where a window holds its lookup behind a later release,
  no wake on the release's effect is needed (``protocol_no_release_wake``).
  Where it is instead sent to wait, the release effect must advance the
  slot's close count.

The 2-bit close count is enough. Between the sample (cycle 1) and the first
compare (cycle 3) at most two slot events can land, since each takes the
header port. The message model, which has no cycles, uses a count that
cannot wrap.

What the models leave out
-------------------------

- Windows cover one tile and read two words. The halo engine's walk over up
  to 3 x 3 tiles, and the raster order of beats across them, are not
  modelled. The in-order data pipeline is.
- Window slots are not reused (two requests, two slots), and ``hd_ready`` is
  always high.
- Only one slot is modelled in the pipeline model. The second header bank,
  the allocator's next-free register (a freed segment can be granted in the
  next cycle) and the half-full priority of write words are left out.
- A hang of the release rule needs a release held on one tile and a window
  that waits for another slot, so only the message model's three-tile
  workload shows one. The pipeline model checks the release path's cycles
  (the hold, the read after a close, also in the check cycle, and the
  write-back at once). With ``RELEASE_AT_ONCE`` or ``RECHECK_ON_CLOSE``
  false its search finds no deadlock, and the run fails only on the switched
  rule's cover left unhit, so its liveness pass does not run. Make does not
  run those two forms.
- The three-tile workload has fixed reader counts (1, 2 and 1), tile 3 of
  another layer than tile 1, and no segment stall. With the reader counts
  and the layer left free the run does not finish within 300 s.
- Configuration writes, the clear command, resets and the AHB side are not
  modelled. Per-layer stripe settings change which tiles share a slot but not
  the protocol, since tile 2 already differs in layer from tile 1.
- The segment rule is checked with two tiles of two segments. DR1's full
  case (a whole layer at b = 4) is the testbench's.
