ECO stage: sizing and buffering on the routed database
======================================================

The ECO stage of the sixth run only swapped VT views, so it could not touch the misses that need a new
wire or a larger driver: 295 (full) and 330 (narrow) pins over the slew limit, setup at -63.1 ps and
-57.9 ps, hold at -7.1 ps and -18.3 ps. We extended it and ran it on the sixth run's routed databases
(``base/6_1_fill.odb`` with the final report's SPEF, design of commit bd251dc), in a clone at 6 threads.

The stage now swaps VT views first, as before, and then repairs slew and capacitance (``repair_design``
with a 10% margin), setup (5 ps margin) and hold (5 ps margin) on the routed database, legalizes, runs a new
global route and routes the changed nets again. The extraction is read over placement estimates, so every
net that the repair leaves alone keeps its extracted parasitics.

What stopped it
---------------

Each failure below was met in this order on the same databases.

* Estimates from the global route (``estimate_parasitics -global_routing``) stopped the narrow outline's
  ``repair_design``::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12145/Y' and net 'net12143'
      at grid (153045, 41895): found route to 5 pins, expected 6

* With placement estimates but an incremental global route open during the repair,
  ``repair_timing`` stopped on ``[ERROR GRT-0703] No segment was found in the routing that connects to the
  pin position.`` The global route now follows the repair.
* The detailed route of the changed nets stopped in both outlines on a scan enable pin that the repair had
  not touched::

      [ERROR DRT-1231] Pin u_write_path.u_packer.row_offsets\[7\]$_SDFFE_PN0P_/SE does not have access point
      [ERROR DRT-1231] Pin u_halo_engine.u_data.packed_moves\[117\]$_DFF_P_/SE does not have access point

  The full outline stopped in the router's third iteration, 25 minutes in, and the narrow one in its
  first. Clearing the nets of every cell beside a changed cell as well (within 0.5 um in its row) stopped
  on the same pins. The OpenROAD tracker holds the same error on an untouched design
  (reported as "DRT: [ERROR DRT-1231] Pin _22197_/B does not have access point"), so we take it as a fault of the
  router.
* After the stop the database gives every pin a preferred access point, so clearing the nets of cells
  whose pins lack one found nothing. Clearing every net and routing the block again in the same session
  ran to the router's last iteration with 1,003 markers left (404 end-of-line keep-out, 242 shorts, 187
  metal spacing), where the flow's own route of the sixth run ended with none after four iterations. We did
  not find out whether the first route's stop left the router's state behind.

The repair itself works on the routed database. In the full outline it found 122 slew and 1 capacitance
violations on the extraction, inserted 165 buffers in 117 nets and resized 10 cells, and setup and hold
repair then reached +5.0 ps and +9.0 / +5.0 ps at SS and FF on the mixed extraction and estimates. In the
narrow outline setup repair held at -36.6 ps (the request port's layer register to the lookup's in-flight
state) and hold reached +9.3 / +5.0 ps. After the full route of the full outline, extracted again, setup
was -70.0 ps with TNS -0.7 ns (-2.6 ns before) and hold +3.6 / +3.1 ps, but with the 1,003 markers that
database cannot be signed off.

Full route from the repaired global route
-----------------------------------------

The stage then cleared every signal and clock wire before its new global route and routed once, in full
(commit 1f0d812). We ran it on the seventh run's routed databases (runs/routed_seventh.rst) with the
calibrated wire RC. The route converged in both outlines with no marker left, but the block came out worse
than it went in:

.. list-table::
   :header-rows: 1

   * - seventh run, flow extraction at SS and FF
     - full
     - narrow
   * - routed, before the stage
     - setup -32.1 ps (-0.5 ns), hold +3.6 / -3.5 ps
     - setup -106.4 ps (-5.1 ns), hold -9.7 / -7.5 ps
   * - after the swaps and the repair, on the extraction and estimates
     - setup -11.6 ps (-0.1 ns), hold +6.3 / +5.1 ps
     - setup -98.2 ps (-4.6 ns), hold +5.4 / +5.0 ps
   * - after the full route, extracted again
     - setup -96.6 ps (-5.7 ns), hold -238.1 / -132.5 ps
     - setup -113.8 ps (-10.2 ns), hold -85.1 / -35.9 ps

The clock tree was routed again with the signals, by a global route that knows nothing of the tree's
balance. The full outline's worst hold path is a staging word's scan input
(``g_bank[2].u_queue.entry_1[55]`` to ``entry_0[56]/SI``) whose capture clock arrives at 845.8 ps
against the launch's 516.3 ps, behind the gated staging clocks that runs/correlation.rst found detoured. The stage now keeps the clock tree's
wires and clears a clock net only where the legalizer moved or the repair resized a cell on it (commit
35c818b). We ran that form on the seventh run's databases. It repaired as before and cleared 66,945 nets (full)
and 66,488 (narrow), 91 of them clock nets on a moved or resized cell in each. The full outline's route
converged to no marker (52 minutes, 15.3 GB). Extracted again in the stage, it came out 31 ps worse than the
swaps alone and 44 ps worse than its own estimate:

.. list-table::
   :header-rows: 1

   * - full outline, seventh run's database
     - setup at SS (TNS)
     - hold at SS / FF
   * - routed, before the stage
     - -32.1 ps (-0.5 ns)
     - +3.6 / -3.5 ps
   * - after the VT swaps (56 cells to SLVT, 3 to RVT)
     - -24.0 ps (-0.3 ns)
     - +3.6 / +0.8 ps
   * - after repair_design
     - -24.0 ps
     - -102.8 / -27.2 ps
   * - after setup and hold repair, extraction and estimates
     - -11.6 ps (-0.1 ns)
     - +6.3 / +5.1 ps
   * - after the route of every signal net, clock wires kept, extracted again
     - -55.1 ps (-10.0 ns)
     - +0.2 / -15.7 ps

The new global route of the signal nets is not the flow's: the flow's own route of the same placement
extracted at -32.1 ps, and the same nets routed again here lost 31 ps against the swaps on the old wires,
with 20 times the TNS. The repair's gain (12 ps on the estimates) does not cover that. The narrow outline's
repair gained 1 ps (-99.2 to -98.2 ps), and its route was ended by the kernel for memory, beside the
closing run's routes.

We therefore took the repair out of the stage (commit 4ac1651). The ECO stage swaps VT views on failing
setup paths and back to RVT on failing hold paths, and moves no wire, as in the sixth run. What a routed
repair needs first is a route of the changed nets alone that OpenROAD's router finishes, which DRT-1231
prevents here.

Not run: ``signoff run`` on any database of this record.
