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

The routed figures below come from the RTL of commit acf47b6 (frozen) with
the flow of commit 5311f86, signed off with the configuration of commit
9ec7fbe (runs/routed_third.rst); earlier
figures name their run and RTL. Every figure through an SRAM rests on the
typical-only SRAM views and is an estimate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -144.8 ps (full), -111.6 ps (narrow): pixel gate enables, window-slot registers behind the header read, staging words | `signoff run`, runs/routed_third.rst | open |
| hold at SS and FF | 0 ps | -41.5 / -48.1 ps (full), -22.8 / -22.4 ps (narrow); removal in shift mode -334.2 / -394.1 ps on the bus reset synchronizer | `signoff run`, runs/routed_third.rst | open |
| setup after placement (ideal clocks) | -47 ps | -46.5 ps at 4 threads, -54.1 ps at 6 threads (full); -61.6 ps (narrow) | runs/placement_registered_reads.rst | met at 4 threads only |
| sustained write rate | 98 beats / 100 cycles | 100.0 | `test=workload` | met |
| sustained halo rate | 98 beats / 100 cycles | 99.80 (WINDOWS = 4) | `test=workload` | met |
| first beat on a closed tile | 12 cycles | 12 | `test=latency` | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 63,816 cells after synthesis (WINDOWS = 4, the smallest setting) | `signoff run` (size), runs/routed_third.rst | over the plan |
| SLVT share | 35% | 8.57% (full), 8.88% (narrow) of all cells after routing | `make vt-share`, runs/routed_third.rst | met |
| outline and utilization | 3:2 at 50% | 222.5 x 146.9 um die, 50.1% at placement, 55.8% routed | floorplan check on the routed databases | met |
| narrow outline | about 55.5% | 211.2 x 146.9 um die, 54.6% at placement, 60.3% routed | floorplan check on the routed databases | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 720 pins compared, south, north and west unchanged, east pins on the new edge in the same order | `make pin-compare`, floorplan check, runs/routed_third.rst | met |
| global route overflow (DR10) | none | 0 edges in both outlines at 20% layer adjustment | runs/clock_tree.rst | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed runs | met |
| router markers | none | 0 in both outlines (header macros 1.08 um apart); DRC and LVS pass | `signoff run`, runs/routed_third.rst | met |
| static IR drop | 2.5% per rail | 0.86% (full), 0.83% (narrow); power 94.4 mW (full), 94.2 mW (narrow), estimates | `signoff run`, runs/routed_third.rst | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass in both outlines | `signoff run`, runs/routed_third.rst | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 111.3 ps (full), 59.6 ps (narrow) at SS after routing (own clock report 120.0 and 58.8 ps) | `signoff run`, `make clock-report` | open |
| clock pin slew at TT | 60 ps | 161.6 ps (full, 13 pins over), 112.0 ps (narrow, 9 pins) | `signoff run`, runs/routed_third.rst | open |
| scan | full scan, 8 chains | 11,819 scan flops, 7 chains of 1,678 on clk and 73 flops on hclk; shift simulation passes on every chain of both routed databases | `make scan-shift`, floorplan check | met |
| coverage | 90% of lines and branches | 100% (1,209 lines), 100% (520 branches) | `signoff run`, runs/routed_third.rst | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run`, runs/routed_third.rst | met, 3 survivors explained in doc/testbench.rst |

The third complete sign-off run (`signoff run` on both routed outlines,
every check, both modes, SS, TT and FF) ends in SIGNOFF OPEN in both: every
miss stands in signoff/pending with its figure and cause, so the block is
**not signed off**. Lock, design, bench, coverage, mutants, gatesim, size,
structure, equiv, rtl, crossings, placement, macros, grid, routing, DRC,
LVS, power, IR, corners, parasitics, sdc, constrained, exceptions and goals
pass. runs/routed_third.rst records the run.

## Open items

- Setup misses by 145 ps (full) and 112 ps (narrow) at SS, at the enables
  of the halo queue's pixel clock gates, the window-slot registers behind
  the header read, and the staging words.
- Hold misses of 23 to 48 ps on staging inputs, and a removal miss in shift
  mode: `ahb_hresetn_q` shifts with its chain and reaches the clears of the
  bus reset synchronizer.
- Port register skew and clock slew: small clock gate clones string
  registers up to 150 um apart on one leaf.
- Slew on staging gate enable nets (460 pins full, 170 narrow, at SS).
- The ECO stage (`make eco`) makes timing worse (nets that it adds get no
  parasitics) and its reroute leaves M2 markers, so sign-off reads the
  routed database.
- The cell count is about 28% over the plan's 50,000 at the smallest
  `WINDOWS`; the sign-off limit is 100,000.
- The release port takes one release every three cycles.

## RTL freeze

The RTL is frozen at commit acf47b6. A later RTL change needs a reason from
a report, a review or a failing test, given in its commit message and in
runs/.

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
| `make eco eco-narrow` | the ECO stage on each routed database, then its final report and GDS (a trial: its database is not yet better than the routed one, runs/routed_third.rst) |
| `make views views-narrow` | hand-off views in build/views/: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, both SDCs (built once, on the narrow routed database of RTL d761a73; not rebuilt since) |
| `make signoff` | all of the above from a clean checkout, `signoff run` on both outlines, and the project's own checks on the final databases (hours) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/design_review.rst, doc/pin_order.rst,
doc/spec_floorplan.rst, doc/spec_timing.rst, doc/models.rst,
doc/testbench.rst, doc/own_checks.rst, doc/layout_checks.rst.
