Sixteenth run: both outlines with spare cells
=============================================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 3575a79 beside
the locked limits, with nothing run by hand in between. Against the thirteenth run it adds the spare cell
groups after tap insertion (``flow/spare_cells.tcl``) and picks the scan chains' end flops again at global
route (``flow/chain_ends.tcl``, runs/routed_fourteenth.rst and runs/routed_fifteenth.rst). The RTL,
constraints and the rest of the flow are the thirteenth run's.

It started at 06:09. This record gives the stages that had ended when it was written.

Placement and global route
--------------------------

Synthesis, placement and the tree stage equal the fourteenth and fifteenth runs': 44 spare groups (704
cells, 107.1 um2) in the full outline and 39 (624 cells, 95.0 um2) in the narrow one, 50.9% and 55.2%
utilization at placement with the spare cells and 50.4% and 54.7% without them.

At global route the chain-end step moved 4 ends in the full outline and 7 in the narrow one. The narrow
outline's stage equals the trial on the fifteenth run's tree-stage database (runs/routed_fifteenth.rst)
line for line. Figures at the end of the stage, on global-route estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - overflow
     - 0
     - 0
   * - setup, hold at SS, hold at FF
     - +12.0 ps, +6.8 ps, -4.2 ps
     - +12.2 ps, +9.9 ps, +7.0 ps
   * - slew and capacitance pins over the limit
     - 0
     - 0
   * - port registers, worst from their mean at SS (limit 46.9 ps), ``make clock-report``
     - 40.2 ps (``wr_tile_y[6]``)
     - 38.3 ps (``rq_id[3]``)

The full outline's 4.2 ps hold miss at FF was left to the ECO stage, which swaps hold paths to RVT and
buffers on the routed database. We started detailed routing on these figures.

ECO stage
---------

On its own estimates before routing again, the stage reached setup +5.3 ps and hold +5.0 ps at FF in the
full outline (70 cells added, resized or moved, 137 nets) and +6.1 ps and +5.3 ps in the narrow one (40
cells, 83 nets).
