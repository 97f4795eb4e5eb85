# Udine-TC tile cache

The compressed feature-map tile cache of one compute cluster of an automotive
vision NPU. The MAC array writes 4x4-pixel tiles as 256-bit beats; the block
compresses each beat to a zero mask and its nonzero bytes, keeps the tiles in
eight 256x128 SRAM banks with headers and chain words in three smaller
macros, and returns pixel windows (a tile and its halo) to the next fused
layer, decompressed, at one beat a cycle. A tile is freed after its last
reader releases it. Configuration and status use AHB-Lite.

The block is closed flat in ASAP7 at 937.5 ps (1066.7 MHz), about 50,000
cells and 11 macros, and then again in an outline 5% narrower from the same
synthesized netlist.

![Routed narrow outline](runs/routed_narrow.png)

The figures below come from the RTL of commit d761a73 with the flow and
constraints of the commit that carries this README, unless a row says
otherwise. The run that gave each is named; runs/ keeps its record. Every
figure through an SRAM rests on the typical-only SRAM views and is an
estimate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -110.7 ps (narrow), -473.5 ps (full, no repair after global route) | `signoff run`, runs/routed.rst | open |
| hold at SS and FF | 0 ps | -121.3 ps (narrow), -458.5 ps (full) at SS | `signoff run`, runs/routed.rst | open |
| setup after placement (ideal clocks) | -47 ps | -46.5 ps at 4 threads, -54.1 ps at 6 threads (full); -61.6 ps (narrow) | runs/placement_registered_reads.rst | met at 4 threads only |
| sustained write rate | 98 beats / 100 cycles | 100.0 | `test=workload` | met |
| sustained halo rate | 98 beats / 100 cycles | 99.80 (WINDOWS = 4) | `test=workload` | met |
| first beat on a closed tile | 12 cycles | 12 | `test=latency` | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 61,952 cells, 55,155 logic after synthesis (WINDOWS = 4, the smallest setting) | synthesis, runs/placement_registered_reads.rst | over the plan |
| SLVT share | 35% | 7.29% (narrow), 7.31% (full) of all cells after routing | `make vt-share` | met |
| outline and utilization | 3:2 at 50% | 222.5 x 146.9 um die, 50.0% at placement | floorplan check | met |
| narrow outline | about 55.5% | 211.2 x 146.9 um die, 54.7% at placement | floorplan check | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 720 pins compared between the final databases: south, north and west unchanged, east pins moved 11.232 um in the same order | `make pin-compare`, `make check-floorplan` | met |
| global route overflow (DR10) | none | 0 edges in both outlines at 20% layer adjustment | runs/clock_tree.rst | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed runs | met |
| router markers | none | 2 M4 spacing markers at the header macros in each outline; DRC 0 beyond stock rules, LVS passes | `signoff run`, runs/routed.rst | open |
| static IR drop | 2.5% per rail | not run: the power run needs the workload on the final netlist, which fails | sign-off run | open |
| port register skew | 5% of the period or 30 ps | 59.7 ps (narrow), 160.9 ps (full) at SS; clock slew up to 635 ps on gated write-path trees | `make clock-report` | open |
| scan | full scan, 8 chains | 11,818 scan flops, 7 chains of 1,678 on clk and 72 on hclk, stitched again along the clock leaves | `make scan-shift` on the narrow final database | chain 3 fails the shift simulation, 7 chains pass |
| coverage | 90% of lines and branches | 100% (1,205 lines), 100% (516 branches) | `signoff run --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run --only mutants` | met, 3 survivors explained in doc/testbench.rst |

The first complete sign-off run has been made on both routed outlines
(`signoff run signoff/tile_cache.toml` and `signoff/tile_cache_narrow.toml`,
every check, both modes, SS, TT and FF). Both end in SIGNOFF FAIL, so the
block is **not signed off**. Lock, design, bench, coverage, mutants, size,
placement, macros, grid, DRC, LVS, corners, parasitics, sdc, constrained,
exceptions and goals pass. Every miss stands in signoff/pending with its
figure and cause, and runs/routed.rst records the run. The most serious:
the netlist changes in the clock tree stage (the placed database is
equivalent to the synthesized netlist, the one after the tree is not), so
equivalence and every gate-level bench run on the final netlist fail, and
power and IR drop could not run.

## Open items

- The clock tree stage changes the logic (bank 6 write data bits 117 and
  127, 14 registers in the narrow outline). Pin swapping in that stage's
  timing repair is the first suspect and is not yet confirmed.
- Setup, hold, clock skew and clock slew miss after routing in both
  outlines. The gated write-path trees run through the crowded pin
  channels, and the ECO stage (flow/eco.tcl) crashed in its incremental
  detailed route, so the sign-off configurations point at the routed
  databases without it.
- Crossing entries, and entries for the AHB bits and inputs that the design
  does not use, are not written yet.
- Scan chain 3 fails the shift simulation on the routed narrow database;
  the floorplan check stops on routed databases.
- The cell count is about 24% over the plan's 50,000 at the smallest
  `WINDOWS`; the sign-off limit is 100,000.
- The release port takes one release every three cycles.
- RTL freeze has not been declared: the clock gate enable of the window
  slot entries still takes the header match, and the routed timing asks
  for it to come from the lookup return alone.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

| command | does |
|---|---|
| `make ci-test` | the test command, which CI runs as `make -j3 ci-test FLOW_THREADS=5` (about 24 minutes from a clean checkout on a loaded machine): `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement of both outlines with its stage checks and the floorplan check (each also shown to fail on bad inputs), and `signoff run --early` on both placed databases |
| `make runs` | the twelve bench runs, quickly |
| `make model` | the Murphi models (outside CI) |
| `make placed placed-narrow` | synthesis and placement of both outlines |
| `make routed routed-narrow` | clock tree, routing, fill and GDS of both outlines |
| `make eco eco-narrow` | the ECO stage on each routed database, then its final report and GDS |
| `make signoff` | all of the above from a clean checkout, `signoff run` on both outlines, and the project's own checks on the final databases (hours) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/design_review.rst, doc/pin_order.rst,
doc/spec_floorplan.rst, doc/spec_timing.rst, doc/models.rst,
doc/testbench.rst, doc/own_checks.rst, doc/layout_checks.rst.
