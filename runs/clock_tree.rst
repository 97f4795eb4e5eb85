Clock tree and global route
===========================

These runs took the placed databases of runs/placement_registered_reads.rst
(RTL d761a73, 61,952 cells) through the clock tree to global route, in both
outlines. Timing is at the slow corner for setup and both corners for hold,
with propagated clocks and parasitics estimated from placement, as the
flow's repair sees them. The SRAM views are typical only, so every path
through a macro is an estimate.

First tree: clock gate enables
------------------------------

The stock tree builder with the SRAM clock pins taken off the net gave a
setup WNS of -434.5 ps before repair, and repair stalled at -142 ps with
2,089 violating endpoints. Every worst path ended on a clock gate's enable::

    clock clk  ...  clkbuf_leaf_2_clk  delaybuf_31_clk
    3.84 1219.89 ^ ...u_line_staging.g_bank[1].u_queue.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -126.16 1065.73   library setup time
    -434.54   slack (VIOLATED)

The tree builder puts each gate at the top of its branch and balances the
registers below it with the free ones, so the gate's clock pin was about
200 ps ahead of the registers (282 ps against 489 ps), and the ICG's own
setup time at SS was 80 to 130 ps. Enables formed from the bank grants and
from the header read could not meet that. Added to the review table as
DR16.

Two probes from the same placement, without timing repair:

.. list-table::
   :header-rows: 1

   * - probe
     - clock gates
     - gate clock pins, mean
     - registers, mean
     - WNS / TNS
   * - balanced levels
     - 80
     - 356 ps
     - 486 ps
     - -434.5 ps / -108.7 ns
   * - balanced levels, gates split into clones of 24 registers within 30 um
     - 907
     - 412 ps
     - 487 ps
     - -1,061.8 ps / -366.7 ns

Splitting the gates cut the gap from 130 to 75 ps, but each enable then
drove hundreds of gates across the band, and the unbuffered enable nets
cost more than the split gained. The split was dropped. The tree is built
with balanced levels, and the RTL keeps late signals off the enables: in
commit d761a73 the bank grants steer no staging word register, and the
header word reaches the slot and queue registers through muxes.

SRAM clock pins
---------------

Hung on the nearest register leaf, the SRAMs were clocked 55 to 115 ps
after the registers, because the nearest free leaf was up to 150 um away.
Each SRAM now has its own buffer on its pin, fed from the nearest ungated
tree net that arrives 50 to 110 ps ahead of the registers' mean. After that
(project clock report, slow corner, placement parasitics) the SRAM pins lie
between -8.8 and +16.3 ps of the registers' mean, except bank 6 at +64.4 ps,
whose nearest tap is on the far side of the row.

Hold buffers and scan chains
----------------------------

The first complete tree took 13,298 hold buffers, a fifth of the design,
and the narrow outline could not legalize them (``DPL-0036``). By the
driven pin, 10,246 of them sat on scan inputs: chains stitched by place
alone hopped between branches of the tree at every flop, so each hop's skew
became a hold miss in shift. Three changes followed:

- The chains are stitched again after the tree, along the leaf buffers
  first and the flops of each leaf next, so neighbours on a chain share a
  leaf.
- Hold repair may use the HB delay cells, which the platform bars with its
  fractional sizes.
- The hold margin of the flow's repair went from 10 to 5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - setup WNS after repair
     - hold WNS after repair
   * - full, chains by place, margin 10
     - 7,348
     - 13,298
     - -11.2 ps
     - +0.4 ps
   * - full, chains by leaf, margin 10
     - 2,640
     - 5,536
     - -13.8 ps
     - -5.0 ps
   * - full, chains by leaf, delay cells, margin 5
     - 2,237
     - 2,281
     - -19.5 ps
     - -1.3 ps
   * - narrow, chains by leaf, delay cells, margin 5
     - 2,568
     - 114
     - -28.6 ps
     - +3.4 ps

Most of the hold buffers left are on the input port registers: the input
budgets have a minimum of 0 ps from the registers' mean clock arrival, and
port registers clocked later than the mean need delay on their inputs.

Global route
------------

With the tree's root nets on a doubled-spacing rule, global route stopped at
once::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (253, 172) usage=3420 limit=3400

The edge lies in the pin channel between banks 6 and 7, where the roots of
the sixteen gated staging trees meet beside their gates. With the rule
taken off those nets the route went through, so the tree is now built with
the default rule on every net.

The narrow outline then kept 11 overflowing edges after 30 rounds, at the
mouth of the same channel (x 140 to 143 um, y 60.4 um), with half of all
routing resources unused::

    M3   641208   386507   60.28%   0 / 1 / 1
    M4   493361   281575   57.07%   1 / 0 / 2
    M5   589805   274846   46.60%   0 / 1 / 8
    Total 3197238 1552221  48.55%   1 / 2 / 11
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
    [ERROR GRT-0116] Global routing finished with congestion.

The layer adjustment is now 20% on M2 to M7, set before global route. The
full outline had come down to 12 overflowing edges after 20 rounds and was
restarted with the same setting. The results of the routed runs are in
runs/routed.rst.
