Fifteenth run: chain ends at global route, stopped on EST-0104
==============================================================

One ``make -j2 signoff FLOW_THREADS=6 SIGNOFF_FLAGS=--record`` from a fresh clone of commit 7832316, the
fourteenth run's design and flow with the chain ends picked again at global route
(runs/routed_fourteenth.rst). It started at 05:07. Synthesis, placement and the tree stage equalled the
fourteenth run's: the same spare groups, utilization and tree-stage slack in both outlines.

At global route the new step did what it was written for. In the narrow outline it moved the seven ends
that the trial on the fourteenth run's database had moved, and the stage's report read::

    chain_ends: chain 6 first flop u_write_path.u_packer.close_chain\[9\]$_SDFF_PN0_ at +55.6 ps, replaced by u_regs.layer_config\[3\].height\[4\]$_DFF_P_ at -9.4 ps
    chain_ends: 7 chain ends moved
    global_route_post: after the chain ends, 9 slew and 0 capacitance violations, setup 0.7 ps, hold -27.2 ps (slow) -33.3 ps (fast)
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

(The offsets in these lines are late arrivals with the 5% derate, so they read about 5% larger than the
clock report's.) The stage's next repair refused to start: OpenROAD's estimator still held the moved scan
inputs' nets as invalid, although the step had estimated the parasitics from the global route again after
its incremental route. The trial had not run a repair after the step, so it had not met this. We stopped
the run at 05:55, before the full outline's stage reached the same point.

On a copy of the stage's database in a separate session, the step followed by the slew repair stopped the
same way, whether or not the step removed the buffers that the moves left without a load. An estimate from
placement and then from the global route, after the moves, cleared the state and the repair ran. Commit
3575a79 does that, and chooses every end before any scan input moves. With it, the narrow outline's whole
global-route stage ran on a copy of this run's tree-stage database (3 threads, beside the sixteenth run)::

    global_route_post: after the chain ends, 9 slew and 0 capacitance violations, setup 0.7 ps, hold -27.2 ps (slow) -33.3 ps (fast)
    global_route_post: after the slew repair, 0 slew and 0 capacitance violations, setup -0.6 ps, hold -25.5 ps (slow) -33.3 ps (fast)
    global_route_post: after the timing repair that follows, 0 slew and 0 capacitance violations, setup 12.2 ps, hold 9.9 ps (slow) 7.0 ps (fast)

and ``make clock-report PARASITICS=global_route`` on its result read 38.3 ps for the worst port register at
SS (``rq_id[3]``, limit 46.9 ps), against 49.5 ps in the fourteenth run. The sixteenth run is the next
``make signoff``.

Nothing after the narrow outline's global-route stage ran in this run.
