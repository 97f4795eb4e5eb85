First routed runs and the first complete sign-off run
=====================================================

Both outlines of the RTL of commit d761a73 (one synthesized netlist, 61,954
cells) went through the clock tree of runs/clock_tree.rst, global route at
20% layer adjustment, detailed route, fill, the final report and GDS, and
then through ``signoff run`` with every check, in both modes and at SS, TT
and FF. The runs used 6 to 7 threads each, side by side. The narrow outline
had timing repair after global route, and the full outline did not: that
repair ran for over half an hour at -86 ps on the full outline and was
stopped, and the flow now leaves it to the ECO stage. Every figure through
an SRAM rests on the typical-only SRAM views and is an estimate.

Routing
-------

Detailed routing of the narrow outline took 51 minutes and ended with 2
markers, both M4 spacing against the header macros' pins at x = 180.9 um::

    rules/Metal_Spacing/M4 | 2: inst:u_header_store.bank[1].u_header.u_macro and
        u_header_store.bank[0].u_header.rdata[0] at 180.868 123.144 um

Global route left no overflow in either outline. Neither outline has
antenna faults by the flow's own check, and the kit has no antenna rules.
DRC passed on the narrow outline with 0 markers beyond the stock blocks'
rules, and LVS (metal and vias traced to every pin, macros as black boxes)
passed.

Sign-off, narrow outline
------------------------

``signoff run signoff/tile_cache_narrow.toml``: SIGNOFF FAIL. Passed: lock,
design, bench, coverage, mutants, size, placement, macros, grid, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, goals.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause as read
   * - slack
     - setup -110.7 ps at SS (551 endpoints), hold -121.3 ps at SS and
       -103.1 ps at FF
     - staging words of the write path behind gated trees with 412 ps of
       clock slew; the worst hold is a scan input in the staging
   * - clocks
     - skew 297.6 ps, port skew 59.7 ps (limit 46.9), clock slew 412 ps at
       TT (limit 60) on 820 pins
     - the sixteen gated staging trees run through the crowded pin channels
   * - electrical
     - 659 pins over the slew limit at SS, 4 scan ports without a buffer
     - repair after global route was not enough; scan ports joined to flops
       when the chains were stitched again
   * - equiv, gatesim, rtl
     - 14 registers and 2 macro inputs differ from the synthesized netlist;
       every bench run fails on the final netlist
     - the netlist changes in the clock tree stage: the placed database is
       equivalent to the synthesized netlist and the database after the
       tree is not (bank 6 ``wd_in[117]`` and ``wd_in[127]``). The repair
       in that stage swapped pins on 30 instances, which is the first
       suspect; not yet confirmed
   * - power, ir
     - not run
     - they need the workload on the final netlist, which fails (above)
   * - structure
     - 6 constant outputs, 16 unread inputs not listed, ``scan_out[3]``
     - the AHB bits that read as zero and the AHB inputs that the slave
       does not use need written entries; ``scan_out[3]`` after the second
       stitch
   * - crossings
     - 70 crossings with no entry
     - the reset and bridge crossings have no ``[[crossing]]`` entries yet
   * - routing
     - 2 markers
     - see above
   * - record
     - no row in runs/signoff.csv
     - not recorded while the run fails

The project's own checks on the narrow final database: SLVT share 7.29% of
66,765 cells (pass); reset simulation passes all 7 controls; clock report
fails (port registers 71.2 ps from their mean at SS); scan shift passes
chains 0 to 2 and 4 to 7 and fails chain 3 (2,035 of 5,290 bits wrong),
which has not been traced yet.

Sign-off, full outline
----------------------

``signoff run signoff/tile_cache.toml``: SIGNOFF FAIL, with the same checks
failing as in the narrow outline and DRC and LVS passing. The full outline
had no repair after global route, and it shows:

- setup -473.5 ps at SS (2,367 endpoints, worst from a lane's
  ``request_bank`` register to bank 1's address pins), -159.7 ps at TT;
- hold -458.5 ps at SS and -299.5 ps at FF, into the staging words;
- clock skew 521.9 ps, port skew 160.9 ps, clock slew 635 ps at TT on the
  gated trees of the packer's pixel masks, and 70 pulse-width misses there;
- 2,081 pins over the slew limit and 24 over the capacitance limit at SS;
- 2 M4 spacing markers at the header macros, as in the narrow outline;
- the same two bank 6 write-data inputs differ from the synthesized
  netlist.

Own checks on the full final database: SLVT share 7.31% of 65,379 cells
(pass); pin comparison between the final databases passes for all 720 pins
(south, north and west unchanged, east pins moved 11.232 um with the edge in
the same order); clock report fails (port registers 194.2 ps from their
mean); the floorplan check, written for placed databases, stops on the
routed ones (chain trace through hold buffers, wire method).

The ECO stage
-------------

The ECO stage (flow/eco.tcl) was tried on the narrow outline. Extracted
timing before it read setup +37.5 ps and hold -70.0 ps at SS and -52.6 ps
at FF, with the flow's constraints (scan enable free). Hold repair brought
the hold TNS from -10.2 ns to -0.27 ns and stopped at -24.5 ps on a scan
input. The incremental global route then ended with congestion
(``GRT-0116``); with congestion allowed, the detailed route of the 2,633
touched nets started with 3.8 million markers and crashed
(``checkConnectivity break``, exit 139). The sign-off configurations
therefore point at the routed databases, and the ECO stage is open.

Next
----

- Find the stage and move that changes the logic: equivalence of each
  database of the clock tree stage against the synthesized netlist, first
  with pin swapping off (``SKIP_PIN_SWAP``).
- Keep the gated staging trees out of the pin channels, or split the
  staging gates by bank side, so that the clock slew and skew come down.
- Entries for crossings and for the AHB inputs and outputs that the design
  does not use.
- The ECO stage's incremental route.
