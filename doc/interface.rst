Tile cache interface
====================

The block has four streams on the south edge (tile write, halo data, window
request and release), an AHB-Lite slave for configuration and status on the
east edge, and the clocks, resets and scan ports, also on the east edge. All
streams are valid/ready in ``clk``. A transfer happens in a cycle in which
valid and ready are both high at the clock edge that ends it.

Every output comes from a flop. Ready and valid outputs pass only through the
reset gate. Every input reaches its first flop through at most that flop's
enable or hold logic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - main clock, 937.5 ps
   * - ``rst_n``
     - 1
     - in
     - main reset, active low, asynchronous assertion
   * - ``hclk``
     - 1
     - in
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - 1
     - in
     - AHB bus reset, active low, synchronous to ``hclk``
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - scan chains, seven on ``clk`` and chain 7 on ``hclk``
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - in, out
     - tile write handshake
   * - ``wr_data``
     - 256
     - in
     - one pixel, channel c in bits [8c+7:8c]
   * - ``wr_layer``, ``wr_tile_x``, ``wr_tile_y``
     - 2, 9, 9
     - in
     - tile identity, sampled with the tile's first beat
   * - ``wr_readers``
     - 4
     - in
     - number of releases that will free the tile, sampled with the first
       beat
   * - ``hd_valid``, ``hd_ready``
     - 1, 1
     - out, in
     - halo data handshake
   * - ``hd_data``
     - 256
     - out
     - one window pixel, zero outside the map
   * - ``hd_last``, ``hd_id``
     - 1, 4
     - out
     - last beat of a window, the window's ``rq_id``
   * - ``rq_valid``, ``rq_ready``
     - 1, 1
     - in, out
     - window request handshake
   * - ``rq_layer``
     - 2
     - in
     - layer number
   * - ``rq_x``, ``rq_y``
     - 12, 12
     - in
     - top-left pixel of the window, two's complement
   * - ``rq_width``, ``rq_height``
     - 3, 3
     - in
     - window size minus one (1 to 8 pixels)
   * - ``rq_id``
     - 4
     - in
     - returned on every beat of the window
   * - ``rl_valid``, ``rl_ready``
     - 1, 1
     - in, out
     - release handshake
   * - ``rl_layer``, ``rl_tile_x``, ``rl_tile_y``
     - 2, 9, 9
     - in
     - tile released
   * - ``ahb_*``
     - 
     - 
     - AHB-Lite slave: ``hsel``, ``haddr`` (12), ``htrans`` (2),
       ``hwrite``, ``hsize`` (3), ``hburst`` (3), ``hprot`` (4), ``hwdata``
       (32), ``hready``, ``hreadyout``, ``hrdata`` (32), ``hresp``

Tile write stream
-----------------

A tile is exactly 16 beats in raster order (beat k is pixel (k mod 4,
k div 4)). The block counts beats, so the writer must never send a partial
tile. ``wr_layer``, ``wr_tile_x``, ``wr_tile_y`` and ``wr_readers`` are
sampled with beat 0 and ignored on the other beats. The next tile may follow
in the next cycle.

``wr_ready`` goes low while the tile's slot is still held by an older tile,
while no segment is free, and while the line staging is full. For a held slot
or a missing segment the port takes five beats from the beat that waits (beat
0 for the slot) before ``wr_ready`` falls, and they are written once the slot
or segment is free. A tile written with ``wr_readers`` = 0 is freed as soon as
it closes.

The writer must not send a tile whose slot is freed only by a release that
waits, itself or behind earlier releases, for a tile sent after it, for that
tile's close or through a window that needs it (Ordering). The block does
not check this rule.

Window request and halo data
----------------------------

A window on layer n covers the pixels x = ``rq_x`` to ``rq_x + rq_width``
and y = ``rq_y`` to ``rq_y + rq_height``. It returns one beat per pixel,
row by row and left to right within a row, with ``hd_last`` on the last beat
and ``hd_id`` equal to ``rq_id`` on every beat. Windows return in request
order. A pixel outside the map of layer n (x or y negative, x at or beyond
the layer's width, y at or beyond its height) returns an all-zero beat and
needs no tile.

A window waits for every tile that it covers inside the map to be closed
with a matching layer and coordinates. Its beats can start before the later
tiles close, but no beat is returned out of order. A window on a closed tile,
with no competing access, returns its first beat 12 cycles after the request
handshake (the limit is 12).

Releases
--------

A release names a tile by layer and coordinates and takes one reader off
its count. When the count reaches zero the tile's slot and segments are
freed. ``rl_ready`` is low while an earlier release is still in the path,
so the port takes at most one release every three cycles (read, check,
take effect). A 6x6 window that releases nine tiles needs 27 of its 36
cycles.

Ordering
~~~~~~~~

A release is ordered after every window accepted in an earlier cycle or in
the same cycle. While such a window covering the release's tile has still to
read that tile, two kinds of release wait:

- the tile's last release, which frees the slot and segments, waits until
  those windows have read the tile;
- a release of a tile that has not closed in its slot yet, or whose slot
  holds another tile, waits for a tile to close in that slot.

A waiting release is checked again when a tile closes in its slot and when
those windows have read the tile. Every other release takes effect at once,
since a release that leaves readers on a closed tile frees nothing. Releases
are taken one at a time, so a release that waits holds every later release
behind it.

The reading layer can therefore release a tile right after its last window
request on it, before the halo data has returned. A window accepted after a
release sees the release's effect.

Rules for the reading layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Request a window only for tiles whose slots will be freed by windows
  requested before it, and offer the releases that free those slots ahead
  of every release that this window or a later one holds (Ordering): the
  last release of a tile such a window covers, and a release of such a tile
  that has not closed yet.
- Request a window for a tile only after any older tile with the same layer
  number and coordinates has had its last release accepted.
- Release the tiles of one slot in the order they were written, and
  release a tile only when it is closed or a window requested before the
  release covers it.
- Request no window for a tile after a window for a later tile of the same
  slot.
- Request no window for a tile written with ``wr_readers`` = 0.
- Keep the resident tiles within 256 segments, counting each tile until its
  last release takes effect. Stripe settings of 2 to 4 allow this for a 3x3
  layer with dense data (175 segments at b = 4, 95 at b = 3).

The block does not check these rules. When they are broken it can deadlock
or return an older tile's data. STATUS.DEADLOCK shows only a deadlock in
which the writer waits for a segment.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a window and the close of its tile in the same cycle, or within the
       window's lookup
     - the window sees the close (close count) and proceeds
   * - a window on a tile being written
     - the window waits for the close and then returns the new data
   * - a window on a slot held by another tile (other layer or coordinates)
     - the window waits until a tile with its coordinates closes in that
       slot
   * - a release and a window on the same tile in one cycle
     - the window is earlier: the tile's last release waits until the
       window has read the tile, and a release that leaves readers takes
       effect at once
   * - a release while an earlier window on the tile is still reading
       (``hd_ready`` low)
     - the tile's last release waits, and releases behind it wait too; a
       release that leaves readers takes effect at once
   * - a release of a tile that is still being written, with an earlier
       window on it
     - the release waits for the close, and releases behind it wait too;
       it then takes effect, or as the tile's last release waits on until
       the window has read the tile
   * - a release of a tile that is not resident, has other coordinates in
       its slot, or whose count is already 0, with no earlier window on it
       still to read it
     - dropped, ERROR.BAD_RELEASE set
   * - two releases of one tile back to back
     - both take effect in order, the second after the first's
       write-back
   * - a free and an allocation in one cycle
     - both happen, the freed segment can be granted from the next cycle
   * - a first beat for a slot still in use (writing or closed)
     - the write stalls until the older tile is freed
   * - a window and a tile being written on the same bank
     - data reads win, write words wait in the line staging, and take the
       bank first once the staging of that bank is full
   * - a configuration write for layer n while layer n has a tile or a
       window
     - not applied, ERROR.CONFIG_REJECTED set
   * - the clear command while a tile is being written, a window is in
       flight or a release is in the path
     - not applied, ERROR.CLEAR_REJECTED set
   * - an AHB access while the main domain is in reset
     - ERROR response
   * - an AHB access in the first cycles after the main reset ends, before
       the bridge's clk half is ready
     - waits with HREADYOUT low, then completes normally
   * - an AHB write in flight when ``ahb_hresetn`` is asserted
     - applied whole or not at all
   * - an AHB access during ``ahb_hresetn``
     - not taken, HREADYOUT high with OKAY

Registers
---------

The registers are 32 bits wide, at word addresses in ``ahb_haddr[11:0]``.
Only word transfers (HSIZE = 2) are supported. An access with another size,
to an unaligned or unmapped address, or while the main domain is in reset
ends with the two-cycle ERROR response. IDLE and BUSY transfers get a
zero-wait OKAY. A register access waits with HREADYOUT low while the request
crosses into ``clk`` and back. At the rated clocks its data phase lasts at
most 7 ``hclk`` cycles in traffic, and at most 11 for the first access
after a reset (10 after ``rst_n``, 11 after ``ahb_hresetn``), as measured
by the testbench (``test=ahb`` and ``test=resets``).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5443_0100
   * - 0x004
     - CTRL
     - WO, reads 0
     - bit 0 CLEAR: write 1 to free every tile and segment
   * - 0x008
     - STATUS
     - RO
     - bit 0 DEADLOCK, bit 1 WRITING, bit 2 WINDOWS_BUSY (an accepted
       window has data reads still to issue), bit 3 RELEASE_BUSY
   * - 0x00C
     - ERROR
     - RW1C
     - bit 0 BAD_RELEASE, bit 1 CLEAR_REJECTED, bit 2 CONFIG_REJECTED. An
       error raised in the cycle in which its bit is written with 1 stays
       set.
   * - 0x010
     - FREE_SEGMENTS
     - RO
     - [8:0] free segments, 256 after reset
   * - 0x014
     - RESIDENT_TILES
     - RO
     - [8:0] slots not free
   * - 0x020 + 4n
     - LAYER_SIZE[n], n = 0 to 3
     - RW
     - [11:0] map width in pixels, [27:16] map height in pixels, reset 0
   * - 0x030 + 4n
     - LAYER_STRIPE[n], n = 0 to 3
     - RW
     - [2:0] stripe setting b, 2 to 4, reset 3

Software writes a layer's LAYER_SIZE and LAYER_STRIPE before sending any
tile or window of that layer, and issues CLEAR only with the streams held
idle. A transfer accepted in the cycle in which CLEAR is checked is not
seen by that check. Writes to read-only registers are ignored with OKAY.

STATUS.DEADLOCK is set while the writer waits for a free segment with no
free on its way, the oldest window in flight waits on a tile whose slot has
not closed since its lookup, and the release path is empty or held. A tile
counts as started from the handshake of its first beat, also while its beats
wait for the slot or a segment. WRITING is set from then until the tile
closes, and CLEAR counts the tile as being written for the same time.
A window in flight, for CLEAR and for configuration writes, is one that
keeps WINDOWS_BUSY set, so a window's last beats can still wait for
``hd_ready`` after the bit falls.

LAYER_SIZE reads back the value written. A width or height above 2048 is
used as 2048, since tile coordinates have 9 bits. A LAYER_SIZE or
LAYER_STRIPE write is not applied while layer n has a resident tile or a
window in flight, nor when b is outside 2 to 4, and such a write sets
ERROR.CONFIG_REJECTED.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - minimum length
   * - ``rst_n`` alone
     - clears tiles, segments, windows, releases, configuration, status
       and errors; the clk half of the bridge is cleared, and the AHB slave
       answers ERROR until the reset has ended and the handshake is idle
     - 10 ns (4 ``hclk`` cycles, which covers the synchronizer into
       ``hclk`` and 8 ``clk`` cycles)
   * - ``ahb_hresetn`` alone
     - idles the AHB slave and clears both bridge halves; the main domain
       keeps running with its configuration
     - 4 ``hclk`` cycles
   * - both
     - as ``rst_n``
     - the longer of the two

Both clocks must run during either reset. While the main domain is in
reset, ``wr_ready``, ``rq_ready``, ``rl_ready`` and ``hd_valid`` are low, so
no stream transfer is taken or offered. The ready outputs rise in the first
cycle after the reset has been removed through its synchronizer, and a
transfer offered then is taken. The AHB slave treats the main domain as in
reset for a few ``hclk`` cycles after ``rst_n`` rises and answers ERROR in
that time. At the rated clocks the last ``hclk`` cycle in which an access
can still end with ERROR is cycle 6 after the rise (its address phase ends
at the fourth edge), where cycle 1 ends at the first ``hclk`` edge after it
(``test=resets``).

During ``ahb_hresetn`` the slave drives HREADYOUT high with OKAY from the
first ``hclk`` edge of the reset and takes no transfer. It takes a NONSEQ
transfer in the first ``hclk`` cycle after the reset. Such an access waits
with HREADYOUT low until the bridge's clk half has left its own copy of the
reset, and then completes normally. Either reset alone brings both halves
of the bridge into reset, and each half keeps the fields that the other
loads until it sees the other in reset (doc/spec_timing.rst, Crossings).
After an ``ahb_hresetn`` shorter than its minimum, an access that comes
while the request fields are still kept ends with ERROR.
