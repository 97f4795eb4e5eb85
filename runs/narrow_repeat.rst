Why the narrow outline did not repeat
=====================================

The twelfth run's narrow outline left the eleventh run's course at the tree stage's last legalization
(runs/routed_twelfth.rst): the legalizer's first pass found no site for one staging flop in both runs, but
for a different flop, and everything after it differed a little. The full outline repeated line for line.
This record finds where the difference starts and what makes it, and gives the change to the flow that
removes it (commit db7583d).

Where it starts
---------------

The tree stage (``4_1_cts``: clock_tree.tcl, the tree builder, clock_repair.tcl) was run four times on the
twelfth run's narrow placed database (``3_place.odb``), with the flow of commit f10f75f and a scratch copy
of its two hooks that wrote a dump at eight points of the stage. A dump holds every instance's name, master,
origin, orientation and placement status, and every net's name with its pins, each list sorted. The
procedure, run in the stage's session::

    proc dump_place {tag} {
        set block [ord::get_db_block]
        set lines {}
        foreach inst [$block getInsts] {
            lassign [$inst getLocation] x y
            lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
        }
        set f [open $::env(DUMP_DIR)/${tag}_insts.txt w]
        puts $f [join [lsort $lines] \n]
        close $f
        set lines {}
        foreach net [$block getNets] {
            set pins {}
            foreach it [$net getITerms] { lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }
            lappend lines "[$net getName] [lsort $pins]"
        }
        set f [open $::env(DUMP_DIR)/${tag}_nets.txt w]
        puts $f [join [lsort $lines] \n]
        close $f
    }

Runs A and B had 6 threads and ran side by side, C had 2 threads beside them, and D had 6 threads and ran
later with one more line, which saved the database just before the last legalization.

.. list-table::
   :header-rows: 1

   * - point in the stage
     - A, B, C, D
   * - start of the tree stage's first hook, after its legalization, after the tree, after the SRAM clock
       buffers and their two passes, after the scan chains are stitched again by leaf, after the port
       register buffers, after timing repair (105 hold buffers)
     - equal, instances and nets
   * - after the last legalization
     - nets equal; placements in three forms, A, B = C, and D, which differ in 6 to 19 cells round
       x = 143 um, y = 148 um, at bank 2's staging queue

In each run that legalization's first pass, with the legalizer's default reach of 500 sites and 100 rows
(about 27 um each way), found no site for one cell, which the rip-up-and-replace step did not place either
(DPL-0036). The stage then ran it again with a reach of 100 by 60 um, as it did in the eleventh and twelfth
runs. The cell was a different one each time:

.. list-table::
   :header-rows: 1

   * - run
     - cell without a site in the first pass
     - placement after the second pass
   * - A
     - ``g_bank[2].u_queue.entry_1[89]``, as in the eleventh run
     - form A
   * - B
     - ``g_bank[2].u_queue.entry_0[90]``, as in the twelfth run
     - form B
   * - C (2 threads)
     - ``g_bank[2].u_queue.entry_0[89]``
     - form B
   * - D
     - ``g_bank[2].u_queue.u_entry_0_gate.u_icg_c25``
     - form D

Everything before that legalization, including timing repair at 6 and at 2 threads, repeated exactly, and
so did the nine legalizations before it in each run, none of which failed. The difference comes from the
legalizations whose first pass fails.

The legalizer alone
-------------------

Run D's saved database was legalized in fresh sessions, with the same two passes, eight times: four at one
thread, then four at six, four at a time. All eight ended in form D, and each first pass failed on
``u_icg_c25``, as in run D. From one database in a new session the legalizer repeats; inside the stage's
session, after the tree builder and the repair have run on several threads, it does not.

In the OpenROAD source read for this record (``src/dpl/src/Place.cpp``, ``Opendp::place``; not
necessarily the exact revision installed here), the call to the rip-up-and-replace step that follows a failed
search carries the comment that it is non-deterministic because of a ``std::set<Node*>``, a set ordered by
memory address. Addresses follow what the session allocated before, which is the same in a fresh session
that only reads the database, and differs between runs of a session that has run parallel work. That
explains placements that differ after a failure. Why the first cell without a site also differs was not
traced.

The change
----------

Commit db7583d gives every legalization of the tree stage (clock_repair.tcl) and of the global-route stage
(global_route.tcl, whose wrapper also serves global_route_post.tcl) the reach of 100 by 60 um from its first
pass, so that the search finds a site for every cell and the rip-up step never runs. A pass that still
fails is run once more from where it stopped, as before. The pre-tree legalization in clock_tree.tcl and the
ECO stage's legalization with every unchanged cell locked keep the default reach; neither has failed in any
run.

Trials of the change, each from the twelfth run's placed database:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - narrow, tree stage, two runs side by side at 4 threads (N1, N2)
     - no failed search; N1 and N2 equal, instances and nets; 9 instances placed otherwise than in the
       twelfth run
   * - full, tree stage, 4 threads beside them
     - no failed search; equal to the twelfth run's ``4_1_cts.odb``, instances and nets
   * - narrow, global-route stage of N1 and N2, side by side at 4 threads
     - no failed search; databases and route guides equal, and the logs equal but for times; setup at
       global route after the stage's repairs +13.0 ps (twelfth run: +13.6 ps)

The run that followed is the thirteenth (runs/routed_thirteenth.rst).

What was not run
----------------

* Detailed routing and the ECO stage were not run twice on the narrow outline with the change. Both repeated
  line for line in the full outline between the eleventh and twelfth runs, and neither legalizes except the
  ECO stage's pass with every unchanged cell locked.
* Two equal runs show that the change removed the difference seen here, not that no other source of
  difference is left.
