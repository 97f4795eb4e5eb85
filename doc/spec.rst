Tile cache specification
========================

The tile cache sits between the MAC array of one compute cluster and the
next fused layer. The array writes 4x4-pixel output tiles as 256-bit beats,
one pixel of 32 INT8 channels per beat. We compress each beat to a 32-bit
zero mask and its nonzero bytes, keep the result in 128-byte segments spread
over eight data banks, and keep a 64-bit header for each resident tile. The
next layer asks for pixel windows (a tile and its halo). The halo engine
reads only the tile rows and pixels that a window covers, expands them and
returns 256-bit beats. A tile is freed when its last reader releases it.

The block is one level, closed flat in ASAP7 at 937.5 ps, then closed again
in an outline 5% narrower from the same synthesized netlist. The ports,
registers and every ordering outcome seen at the ports are given in the
interface description (doc/interface.rst). This document gives the
structure, the formats and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``wr_ingress``
     - port register with a one-beat skid, beat count, tile coordinates,
       layer and reader count sampled on beat 0, slot index
   * - ``compressor``
     - zero mask, popcount and prefix counts, byte compaction network
   * - ``packer``
     - appends records to the tile's byte stream, completes 16-byte words,
       row offsets, header and chain word at the end of the tile, line
       staging of two words per bank
   * - ``allocator``
     - 256-bit free map in flops, one grant per cycle, up to five frees
       per cycle
   * - ``bank_xbar``
     - per-bank arbitration of data reads, mask reads and write words
   * - ``header_store``
     - two header banks and the chain memory: close writes, lookups,
       release read-modify-write
   * - ``hazard_tracker``
     - slot states and close counts, per-layer tile counts, the release
       path and frees
   * - ``halo_engine``
     - request port, ``WINDOWS`` window slots that look ahead, one in-order
       data pipeline, expansion network, output register
   * - ``ahb_bridge``, ``regs``
     - AHB-Lite slave in ``hclk``, toggle handshake into ``clk``,
       configuration and status in ``clk``
   * - wrappers
     - ``sram_256x128``, ``sram_128x64``, ``sram_256x32``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``

``write_path`` groups the first four units. ``WINDOWS`` is the number of
window slots (4 to 16). It was set at the first synthesis to bring the cell
count nearest to the planned 50,000, and the setting is recorded in runs/.
The smallest setting, 4, is the one in use, and it still gives about 64,000
cells (see Size).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - data banks
     - ``fakeram_256x128``
     - 8
     - bank b, row s holds 16-byte word b of segment s (32 KB)
   * - header banks
     - ``fakeram7_128x64``
     - 2
     - header of tile slot i in bank i[0], row i[7:1]
   * - chain memory
     - ``fakeram7_256x32``
     - 1
     - chain word of the tile in slot i at row i

The macros have no write mask, so every write is a whole word, and the
layout below never writes a word twice while a tile is written. A read with
``ce_in`` high returns its word in the next cycle only. The Liberty view of
every macro is typical only, with 218 ps from clock to ``rd_out`` and 50 ps
of setup. Sign-off derates typical-only views by 10%, so we budget 250 ps for
a macro access at the slow corner. Timing figures that rest on these views
are estimates.

We index the chain memory by tile slot, not by first segment, so that a
lookup reads the header and the chain word in the same cycle. Indexing by
first segment would put a second dependent macro read in front of the mask
read and make the first beat one cycle late (13 cycles against the limit
of 12).

Formats
-------

Beat and record
~~~~~~~~~~~~~~~

Channel c of a pixel is ``wr_data[8c+7:8c]``. A tile is 16 beats in raster
order: beat k is pixel (k mod 4, k div 4) of the tile, so row r holds beats
4r to 4r+3. The layer, coordinates and reader count are sampled with beat 0.
There is no last signal, since every tile has 16 beats.

Bit c of a pixel's zero mask is set when channel c is nonzero. The pixel's
record is its nonzero bytes in channel order, packed from byte 0, so a record
is 0 to 32 bytes long.

Row layout
~~~~~~~~~~

Each tile row starts on a 16-byte boundary with a mask word: pixel p's 32-bit
mask occupies bytes 4p to 4p+3, least significant byte first. The records of
pixels 0 to 3 follow back to back, and the row is padded with zeros to the
next 16-byte boundary. Byte j of a word is bits [8j+7:8j] of the macro word.

- A row takes 1 to 9 words, a tile 4 to 36 words (576 bytes at most).
- Row r starts at word ``off[r]``, with ``off[0]`` = 0.
- Word w of the tile is stored in bank w mod 8, row ``seg[w div 8]``.
  ``seg[0]`` is the first segment and ``seg[1]`` to ``seg[4]`` come from the
  chain word. A tile uses at most five segments and tiles never share one.
- The byte offset of pixel p's record within its row is 16 plus the
  popcounts of pixels 0 to p-1.

Header and chain word
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - [1:0]
     - layer
   * - [10:2]
     - tile x
   * - [19:11]
     - tile y
   * - [27:20]
     - first segment
   * - [33:28]
     - length in words (4 to 36)
   * - [39:34], [45:40], [51:46]
     - ``off[1]``, ``off[2]``, ``off[3]`` in words
   * - [55:52]
     - reader count
   * - [63:56]
     - zero

The chain word holds ``seg[1]`` in bits [7:0], ``seg[2]`` in [15:8],
``seg[3]`` in [23:16] and ``seg[4]`` in [31:24]. Entries beyond the tile's
length are zero. Both are written once, when the tile's last beat has been
packed.

Slot mapping
~~~~~~~~~~~~

Tile (layer, x, y) lives in slot ``{layer[0], y[6-b:0], x[b-1:0]}``, where b
is the stripe setting of that layer (log2 of tiles per stripe row, 2 to 4).
Two consecutive layers never share a slot, and the header's layer and
coordinates tell which tile holds it. Tiles carry a 2-bit layer number
because the next layer's tiles are written while the last tiles of the
previous layer are still read, with the same coordinates.

Map width, height and stripe setting are kept for each of the four layer
numbers, so overlapping layers of different sizes are each decoded with
their own settings.

Write path
----------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - W0
     - port register and skid, beat count, slot index on beat 0
   * - W1
     - zero mask, popcount, destination of each byte
   * - W2, W3
     - compaction network: five levels, each shifting bytes by one bit of
       their destination, least significant first, which never collides
   * - W4
     - rotate the record to the stream's byte offset and merge it with the
       partial word
   * - W5
     - completed words into the line staging until their bank is free

At the first beat of a tile the packer waits until the tile's slot is free,
marks it writing and takes a segment from the allocator. It takes another at
each 128-byte boundary. The row's mask word is held in a register and written
at the row's first word when the fourth pixel of the row is in. After the
last beat the header and the chain word are written. The slot is marked
closed only when every word of the tile, the header and the chain word are in
the macros, which a count of the tile's staged words tells.

The allocator keeps the next free segment in a register. A grant uses it, and
the search for the following one excludes it, so the search of the 256-bit
map (two-level find-first-set over 16 groups of 16) and its update close in
one cycle. Frees set up to five bits in the same cycle.

Read path
---------

A window is 1 to 8 pixels on each side at a signed pixel position, so it
covers at most 3 x 3 tiles. Pixels outside the layer's map return as zero
beats with no memory access. Windows return in request order, in raster
order within the window, with ``hd_last`` on the last beat.

Each window slot works ahead of the output. For every tile that the window
covers it reads the header and the chain word, and for every tile row it
needs it reads the row's mask word, forms the four pixel offsets and queues
one descriptor for each pixel to return. The data pipeline takes descriptors
of the oldest window in order, one a cycle, and registers the bank and row of
each beat's reads before it issues them. It reads the (up to three) words
that hold the pixel, selects them from the banks, rotates the bytes into
place, expands them by the mask and registers ``hd_data``.

On the draw of ``test=spanning``, windows that span several tiles return
one beat a cycle at ``WINDOWS`` = 4: with the request port full and
``hd_ready`` high, windows of 4x4 pixels over 2x2 tiles and of 6x6 and 8x8
pixels over 3x3 tiles return 100.00 beats per 100 cycles over 4,000 cycles,
as at ``WINDOWS`` = 8 (``make -f tb/Makefile run RUN="+test=spanning"``).
Smaller windows across tile edges return fewer beats per cycle. The table
gives halo beats per 100 cycles with the request port full and ``hd_ready``
high, on resident tiles, for windows that each start at pixel (3, 3) of their
first tile (column and row 1 to 3 for 1x8 and 8x1). Without releases, each
phase holds its releases until its windows have returned, and the columns
give the range over the default seed and seeds 1 to 15 and over six kinds of
tile data (``+test=spanning +span_small +span_hold_releases``): the run's
default draw, over 1,000 cycles, and, over 300 cycles with the windows held
to 32 tiles (``+span_data``), tiles that are all zero, sparse (up to four
nonzero bytes a pixel), half (each byte nonzero with a chance of one half),
of mixed density (each byte nonzero with a chance drawn for the tile from 0
to 100%) or with no zero byte. With releases, each window's tiles are
released as its last beat returns (``+test=spanning +span_small``), on the
default seed and draw, which gives each tile one of those kinds in the ratio
1:2:3:1:3 (no zero byte, half, sparse, all zero, mixed density), and sparse
data where the segments run short. Other placements can return less, for
example 72.0 to 76.0 for 2x4 windows whose rows split two and two across the
tile edge, at both settings and on the same seeds and data
(``+span_shape=corner2x4 +span_column=3 +span_row=2``).

.. list-table::
   :header-rows: 1

   * - pixels (width x height)
     - tiles
     - no release, ``WINDOWS`` = 4
     - no release, ``WINDOWS`` = 16
     - releases, ``WINDOWS`` = 4
     - releases, ``WINDOWS`` = 16
   * - 2x1
     - 2
     - 59.0 to 66.7
     - 66.7 to 100.0
     - 42.3
     - 51.9
   * - 1x2
     - 2
     - 62.3 to 67.0
     - 62.7 to 66.7
     - 33.4
     - 33.4
   * - 2x2
     - 4
     - 63.0 to 66.7
     - 64.3 to 66.7
     - 44.2
     - 39.8
   * - 2x4
     - 4
     - 78.0 to 80.0
     - 78.3 to 80.1
     - 66.9
     - 66.9
   * - 1x8
     - 3
     - 73.0 to 78.7
     - 73.0 to 78.3
     - 70.3
     - 70.6
   * - 3x2
     - 4
     - 91.7 to 100.0
     - 91.0 to 100.0
     - 59.9
     - 66.4
   * - 4x2
     - 4
     - 100.0
     - 100.0
     - 85.7
     - 83.9
   * - 8x1
     - 3
     - 99.7 to 100.0
     - 99.7 to 100.0
     - 100.0
     - 99.9

First-beat latency
~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle of the request handshake. A read is issued in the cycle
in which its address reaches the macro pins, and its data comes out in the
next cycle. Every address is driven from a register through the bank
arbiter's mux, with no register between the mux and the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - first beat of a window on a closed tile, no competing access
   * - 0
     - request handshake, the port register loads
   * - 1
     - slot index from the port register, window slot taken, header and
       chain reads issued
   * - 2
     - header and chain word out, coordinate and state check, row offset
       and segment select, mask address registered
   * - 3
     - mask word read issued
   * - 4
     - partial popcounts of 8-bit groups
   * - 5
     - prefix sums, pixel offsets and the three word addresses
   * - 6
     - descriptor taken from the queue, bank and row of its reads registered
   * - 7
     - data word reads issued
   * - 8
     - bank select
   * - 9
     - byte rotation
   * - 10, 11
     - expansion network
   * - 12
     - ``hd_valid`` high

The first beat is sampled at the clock edge ending cycle 12, so
``first_beat_cycles`` is 12, which meets the limit of 12 with no cycle to
spare. The popcount of 96 mask bits does not fit in the cycle after a macro
read (about 250 ps of access at the slow corner), so it is split over cycles
4 and 5. The data reads are registered in cycle 6 because the bank arbiter
and the wires to the macro row leave no room for the descriptor select in
the cycle of the read.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank takes one access a cycle. Data pipeline reads come first, then
urgent write words (the bank's staging is full), then mask reads, then the
remaining write words. Data pipeline reads never wait, because the macro's
output is valid for one cycle only. The write side needs about 1.4 words per
beat and the read side about 2.5, out of eight a cycle.

The header banks and the chain memory take, in order of priority, a release
write-back, a close write, a release read and a lookup.

Hazards and ordering
--------------------

A slot goes through four states: free, writing (first beat taken), closed
(every word, the header and the chain word in the macros) and free again
(last release took effect and the segments were returned).

- The writer stalls at a tile's first beat while its slot is not free, and
  at a segment boundary while no segment is free.
- A window proceeds on a tile when its slot is closed and the header's layer
  and coordinates match. Otherwise it waits and looks up again after the
  slot's next close. Each slot keeps a 2-bit close count, sampled with the
  header read and compared while the window waits, so a close in the cycles
  of the lookup itself is not missed.
- A release is ordered after every window accepted before it or in the same
  cycle. While such a window that covers its tile has still to issue its
  last data read of the tile, the release is held if it is the tile's last
  or if its check finds the tile not closed or not matching. A release that
  leaves readers on a closed tile frees nothing and takes effect at once. A
  held release is checked again when a tile closes in its slot and when
  those windows have issued their reads. Releases are taken one at a time,
  so a held release holds later ones too.
- A window accepted after a release observes that release. While the release
  is in the path, such a window does not look up the release's slot, and it
  looks up again once the release has taken effect.
- A release decrements the header's reader count by read-modify-write. At
  zero the slot is freed and the chain word gives every segment to free in
  one cycle. A tile written with a reader count of 0 is freed at close.
- A release for a tile that is not resident, or whose count is already zero,
  is dropped and sets a sticky error bit. A clear command is taken only while
  no tile is being written, no window is in flight and no release is in the
  path. Otherwise it sets an error bit.

Rules for the reading layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for the reading layer, and the order rule for the writer, are
given in the interface description (Rules for the reading layer, Tile write
stream). The block does not check them. When they are broken it can
deadlock or return an older tile's data. A window requested before an older
tile with the same layer number and coordinates has had its last release
accepted, for example, can match that tile, which is closed, and return its
data.

For a 3x3 layer the working set is 2W + 3 tiles of a stripe W tiles wide, at
most five segments each with incompressible data. At b = 4 that is 175
segments, so a layer change must wait for the previous layer's last release.
At b = 3 a layer takes 95 segments and two layers can overlap. Stripe
settings above 4 would need more than 256 segments for dense data and are
not accepted. The block sets a status bit when the writer waits for a
segment with no free on its way, the oldest window in flight waits on a tile
whose slot has not closed since its lookup, and the release path is empty
or held. This is the deadlock that these rules prevent. A younger window
may have its tile and still wait behind the oldest, so the bit does not ask
for every window to wait.

Clocks, resets and test
-----------------------

``clk`` (937.5 ps) runs everything but the AHB slave, which runs on
``hclk`` (2.5 ns, asynchronous). The only crossing is the register bridge, a
toggle handshake through two-flop synchronizers with address and data held
stable while the toggles differ.

- ``rst_n`` is asserted asynchronously and removed through a two-stage
  synchronizer in ``clk``. ``ahb_hresetn`` is the AHB bus reset, removed on
  an ``hclk`` edge, so the ``hclk`` flops take it directly. A copy
  registered in ``hclk`` (``ahb_hresetn_q``) enters a reset synchronizer in
  ``clk``, so the ``clk`` half of the bridge enters and leaves the bus reset
  one ``hclk`` cycle after the slave. With ``test_mode`` high that
  synchronizer takes ``ahb_hresetn`` itself, because ``ahb_hresetn_q`` is a
  scan flop and shifts with its chain. Each reset is also synchronized into the other
  domain, so both halves of the bridge are cleared while either reset is
  asserted.
- Every other flop resets synchronously, because ASAP7 scan flops have no
  reset pin. Every clock gate is held open while its domain is in reset, so
  gated registers see an edge.
- ``test_mode`` bypasses the reset synchronizers.
- The gated groups are the staging words, the window slot tables, the wide
  data pipeline registers, counters and the configuration registers. Every
  clock gate is an ICG behind ``clock_gate`` with its test enable on
  ``scan_en``.

The effect of each reset alone and its minimum length are given in the
interface description.

Scan
~~~~

Every functional flop becomes a scan flop after synthesis, except the six
flops of the three reset synchronizers, which need an asynchronous reset
that no ASAP7 scan flop has. ``test_mode`` bypasses them. There are eight
chains, seven on ``clk`` and one on ``hclk``, stitched by location after
placement. The ASAP7 scan flop has only an inverted output, so chains invert.
No chain ends on the first stage of a synchronizer. In the ``shift`` mode both
clocks run at 10 ns.

The spare flops (``spare_`` prefix) are not scanned. Their ``D``, ``SI`` and
``SE`` are tied low until a metal change puts them to use, so they capture
nothing that a test could observe, and a chain through them would have to be
cut and joined again in metal whenever one is used.

Test port budgets
~~~~~~~~~~~~~~~~~

In the ``shift`` mode ``scan_in`` and ``scan_out`` have 0 to 2.0 ns in and
out against the clock of their chain (``clk`` for chains 0 to 6, ``hclk``
for chain 7), counted from the mean clock arrival like every other budget,
and both resets are held off. In ``func`` the scan ports carry no data and
keep the budget of the neighbouring interface on their clock (375 ps and
1.25 ns), so that no port needs an exception. The timing of test ports,
resets and crossings is set out in doc/spec_timing.rst.

Clock tree
~~~~~~~~~~

Both trees are built by the flow's tree builder with balanced levels, so a
gated branch is as deep as a free one, and the clock wires are estimated on
M5, where the trunks run. Each clock gate sits at the top of its branch, so
its clock pin is early by the branch below it (about 130 ps on ``clk``) and
its enable has that much less of the period, besides the gate's own setup
time of 80 to 130 ps at the slow corner. Enables therefore come from flops
through little logic.

The SRAM clock pins are taken off the net before the tree is built, because
the tree builder would balance them on a tree of their own. After the tree
is built each SRAM gets its own buffer on its clock pin, fed from the
nearest ungated tree net that arrives 50 to 110 ps ahead of the registers'
mean latency, so that the SRAM is clocked with the registers around it.
An SRAM whose read paths then have more than 20 ps less setup slack than
the paths into it is fed from an earlier tap, by half the difference and
at most 60 ps a pass, in two passes. The header banks need this because the
row sequencer that reads them is on ungated, early clocks. No SRAM is
clocked later than its first tap, since its inputs need their own hold time
at the macro's edge, where there is little room for hold buffers
(runs/sram_clock_skew.rst). The tree stage sees estimated wires only, so the
ECO stage checks the pins again on the routed extraction: an SRAM pin more
than 60 ps after the registers' mean has its buffer fed one tree level up,
from the net that feeds its feed's driver, where that net passes within
20 um of the buffer and the pin stays within 55 ps ahead of the mean.

The targets for the tree are:

- registers on port paths within 5% of the period or 30 ps of the mean
  clock arrival, whichever is more, at every corner (46.9 ps on ``clk``),
  since the port budgets count from that mean;
- SRAM clock pins within 60 ps of the registers' mean latency;
- SLVT cells at most 35% of all cells, in the tree and elsewhere.

Floorplan
---------

The outline is a rectangle of about 3:2 at 50% utilization, where
utilization is cell area over core area less macro area. Under that reading
a core 5% narrower gives about 55.5%. The macros cover 12,310 um2.

- The eight data banks stand in one row along the north edge, flush with it,
  in four facing pairs (MY then R0), so each pair's pins face a shared
  channel of about 7 um. Signals cross the banks on M5 to M7, since the
  macros block only M1 to M4.
- The header banks and the chain memory stand in one column at the east end
  of the row, pins facing east, beside the control logic.
- The datapath (ingress, compressor, packer, crossbar, data pipeline,
  expansion) fills the band between the banks and the south pins. Control
  sits east of it, under the east banks, near the request and AHB pins.
- We design the floorplan for the narrow outline first. The macro row, its
  channels and the small-SRAM column fit in 95% of the width and keep their
  places in both outlines, so the east strip of the full outline holds only
  logic that can move.
- Power: M1 and M2 rails, M5 and M6 straps with a macro grid over each SRAM,
  M7 and M8 straps, and block supply pins on M8. Signals stay on M1 to M7.

The pin order is given in doc/pin_order.rst.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - data capacity
     - 256 segments of 128 bytes
     - 32 KB
   * - largest tile
     - 4 rows x (1 mask word + 8 data words)
     - 36 words, 5 segments
   * - header fields
     - 2 + 9 + 9 + 8 + 6 + 3 x 6 + 4
     - 56 of 64 bits
   * - slot count
     - 1 + (7 - b) + b bits
     - 256
   * - segments for a 3x3 layer, dense data
     - (2W + 3) x 5, W = 2^b
     - 95 at b = 3, 175 at b = 4
   * - first-beat latency
     - latency table
     - 12 cycles (limit 12)
   * - macro access at SS
     - 218 ps typical view, 10% derate for typical-only views
     - about 250 ps budget
   * - bank accesses per cycle
     - 1.4 write words per beat in, about 2.5 reads per beat out
     - about 4 of 8
   * - macro area
     - 8 x 16.72 x 84 + 2 x 16.72 x 21.6 + 8.36 x 42
     - 12,310 um2

Size
----

The plan was about 50,000 cells. The synthesized netlist has 63,932 cells
at ``WINDOWS`` = 4, the smallest setting: 56,984 logic cells (buffers and
ties aside), 11,825 flops, 62 clock gates and 8,707.7 um2 of cell area,
besides the 11 macros (12,310 um2). We therefore plan the block at about
64,000 cells, 28% over the first estimate and within the sign-off limit of
100,000. Placement, the clock tree and hold repair add about 4,000 more:
the ECO databases hold 68,197 cells (full) and 67,503 (narrow), taps, fill
and macros aside (sixth run, sign-off report).

The table below comes from ``scripts/cell_breakdown.py`` on the synthesized
netlist of the sixth run (``build/flow/results/asap7/tile_cache/base/1_2_yosys.v``,
RTL of 59813a9, the design of commit bd251dc), with areas from the ASAP7
Liberty files. Shares are of all cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
     - flops
     - area (um2)
   * - ``u_halo_engine``
     - 29,043
     - 45.4%
     - 5,300
     - 3,989.8
   * - ``u_write_path``
     - 24,017
     - 37.6%
     - 5,086
     - 3,396.6
   * - ``u_hazard_tracker``
     - 6,602
     - 10.3%
     - 1,178
     - 858.2
   * - ``u_bank_xbar`` (8 data banks, not counted)
     - 2,781
     - 4.3%
     - 0
     - 279.1
   * - ``u_ahb_bridge``
     - 630
     - 1.0%
     - 141
     - 82.8
   * - ``u_header_store`` (3 smaller macros, not counted)
     - 620
     - 1.0%
     - 1
     - 54.1
   * - ``u_regs``
     - 225
     - 0.4%
     - 112
     - 44.1
   * - ``u_ahb_reset_clk``
     - 7
     - 0.0%
     - 2
     - 1.1
   * - ``u_main_reset``
     - 3
     - 0.0%
     - 2
     - 0.8
   * - ``u_main_reset_hclk``
     - 3
     - 0.0%
     - 2
     - 0.8
   * - top level (``ahb_hresetn_q``)
     - 1
     - 0.0%
     - 1
     - 0.3
   * - total
     - 63,932
     - 100%
     - 11,825
     - 8,707.7

Yosys keeps the hierarchy only in the names of the flops and clock gates
(11,887 cells) and of the macros. The other 52,045 cells are anonymous after
flattening, so the script gives each to a unit by the name of the net it
drives where that name is hierarchical (4,657 cells), else by the units of
the cells it feeds (47,083), else by those that drive it (305). Logic
between two units therefore counts with the unit it feeds, and the split is
good to a few percent per unit, while the totals are exact.

The write path and the halo engine split as follows (``--depth 2``, the
same netlist; the unit's own row is logic at its top level):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - share
     - flops
     - area (um2)
   * - ``u_write_path.u_packer``
     - 14,476
     - 22.6%
     - 3,138
     - 2,077.9
   * - ``u_write_path.u_compressor``
     - 4,305
     - 6.7%
     - 1,043
     - 653.8
   * - ``u_write_path.u_allocator``
     - 3,381
     - 5.3%
     - 329
     - 382.2
   * - ``u_write_path.u_wr_ingress``
     - 1,855
     - 2.9%
     - 576
     - 282.7
   * - ``u_halo_engine.u_data`` (data pipeline)
     - 6,445
     - 10.1%
     - 1,081
     - 908.5
   * - ``u_halo_engine.g_slot`` (four window slots)
     - 5,702
     - 8.9%
     - 1,000
     - 780.2
   * - ``u_halo_engine.g_lane`` (mask lanes)
     - 4,517
     - 7.1%
     - 458
     - 582.0
   * - ``u_halo_engine.u_queue`` (descriptor queue)
     - 4,457
     - 7.0%
     - 1,416
     - 734.2
   * - ``u_halo_engine``
     - 2,297
     - 3.6%
     - 88
     - 214.4
   * - ``u_halo_engine.u_output``
     - 2,236
     - 3.5%
     - 785
     - 343.2
   * - ``u_halo_engine.u_expansion``
     - 1,625
     - 2.5%
     - 355
     - 212.1
   * - ``u_halo_engine.u_lookup``
     - 1,300
     - 2.0%
     - 68
     - 160.4
   * - ``u_halo_engine.u_sequencer``
     - 461
     - 0.7%
     - 49
     - 54.5
   * - ``u_halo_engine.u_port_gate``
     - 3
     - 0.0%
     - 0
     - 0.4

The 11,825 flops are 18.5% of the cells but 39.6% of the cell area (3,448.7
um2), and each grows by a quarter when it becomes its scan twin. All but the
six reset synchronizer flops are ``DFFHQNx1``. The datapath dominates: the
halo engine and the write path hold 83% of the cells, and the packer's line
staging alone (two 137-bit entries, a 16-byte word with its row and tag,
for each of the eight banks, with their multiplexers) holds 8,884 cells and
2,224 flops (``--depth 3``). Buffers are 6,946 cells. The four window slots
take 5,702 cells, about 1,400 each, and 4 is the smallest ``WINDOWS``, so
the count cannot come down to the plan by that setting; it would take a
smaller line staging or a narrower datapath.
