Fourteenth run: spare cells, stopped at global route
=====================================================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit b6c613e, which
adds the spare cell groups (``flow/spare_cells.tcl``, doc/spec_floorplan.rst, Spare cells) to the
thirteenth run's design and flow. It started at 03:55. We read both outlines at global route, as planned
for a run whose placement the spare cells move, and stopped it at 05:06 during detailed routing, because the
narrow outline's clock report failed the port register skew limit on global-route estimates.

Placement
---------

The spare cells were inserted after tap insertion, 44 groups (704 cells, 107.1 um2) in the full outline and
39 (624 cells, 95.0 um2) in the narrow one. The floorplan check passed on both placed databases::

    full utilization 50.9% with the spare cells, 50.4% without (target 50.0%)
    full spare groups: 44, 704 cells
    full farthest row point from a spare group: 24.9 um at 4.86 2.16
    narrow utilization 55.2% with the spare cells, 54.7% without (target 55.5%)
    narrow spare groups: 39, 624 cells
    narrow farthest row point from a spare group: 26.7 um at 204.66 2.16
    FLOORPLAN CHECK PASS

The stage checks in both modes, ``signoff run --early``, the scan shift (11,819 scan flops on the eight
chains, 132 spare flops not scanned, ``SCAN SHIFT PASS``), and ``signoff run --only structure,equiv`` passed
on a trial placement of the same commit that equals this run's. Structure and equiv need no entry for the
spare cells: their outputs are open, so nothing observable depends on them.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure (global-route estimates)
     - full
     - narrow
   * - overflow
     - 0
     - 0
   * - setup and hold after the tree stage's repair
     - -21.2 ps, -5.9 ps (thirteenth run +11.0, +6.4)
     - +11.1 ps, +4.9 ps (thirteenth run -23.6, +6.8)
   * - after the stage's last repair: setup, hold at SS and FF
     - +12.1 ps, +11.4 ps, +0.1 ps
     - +12.0 ps, +9.9 ps, +7.0 ps
   * - slew pins over the limit
     - 1
     - 0
   * - clk registers' clock arrivals at SS, spread
     - 108.9 ps
     - 196.2 ps (thirteenth run 115.0 ps)
   * - port registers, worst from their mean at SS (limit 46.9 ps)
     - 40.1 ps, pass
     - 49.5 ps, fail

``make clock-report PARASITICS=global_route`` on the narrow outline's ``5_1_grt.odb``::

    slow clk  port_registers   884 pins  mean  423.1  min  400.5  max  472.6  spread  72.1  worst from mean  49.5 ps (limit 46.9, fail)
    FAIL slow clk port register u_write_path.u_packer.close_chain[9]$_SDFF_PN0_ is 49.5 ps from the port registers' mean, limit 46.9 ps

The register is the first flop of scan chain 6, so ``scan_in[6]`` makes it a port register. The next two
were also chain ends: the last flop of chain 5 at +45.5 ps and of chain 4 at +43.4 ps. The tree stage picks
each chain's end flops on placement estimates, nearest the mean of all registers, and picked these within 8
ps of it. On the global route's estimates the port registers' mean lay 13.7 ps before the mean of all
registers, and those three ends had moved 30 to 36 ps later than the mean. Two of them stand east of the header
column, where the clock comes over a trunk of about 40 um across the column, and the third under bank 7.
In the thirteenth run
the same report gave 25.3 ps at global route, and sign-off 27.7 ps on the routed block.

Fix
---

Commit 7832316 picks the chain ends again at global route, ahead of the stage's last repairs
(``flow/chain_ends.tcl``, sourced by ``flow/global_route_post.tcl``). An end more than 15 ps from the port
registers' mean on the global route's estimates is replaced by the flop, among the 150 at that end of its
chain, whose clock arrives nearest that mean. Run on this run's databases in a separate session, it moved 7
ends in the narrow outline and 5 in the full one, the chains kept their lengths and parity, and the narrow
outline's worst port register came to 38.5 ps (``rq_id[3]``, a functional port register). The fifteenth
run is the next ``make signoff`` with that change.

Not checked
-----------

Detailed routing, the ECO stage and sign-off did not run on this run's databases. Why the narrow
outline's tree came out with a wider spread than in the thirteenth run was not traced beyond the buffers
listed above. The spare cells change the placement everywhere, so the tree differs throughout.
