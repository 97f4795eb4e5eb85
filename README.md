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

The routed figures below come from the RTL of commit 55619d6 with the flow
and constraints of that commit (runs/routed_second.rst); earlier figures name
their run and RTL. The run that gave each is named; runs/ keeps its record. Every
figure through an SRAM rests on the typical-only SRAM views and is an
estimate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -120.1 ps (full), -111.3 ps (narrow): clock gate enables and bank addresses | `signoff run`, runs/routed_second.rst | open |
| hold at SS and FF | 0 ps | -166.0 / -106.7 ps (full), -60.2 / -46.9 ps (narrow), staging scan inputs | `signoff run`, runs/routed_second.rst | open |
| setup after placement (ideal clocks) | -47 ps | -46.5 ps at 4 threads, -54.1 ps at 6 threads (full); -61.6 ps (narrow) | runs/placement_registered_reads.rst | met at 4 threads only |
| sustained write rate | 98 beats / 100 cycles | 100.0 | `test=workload` | met |
| sustained halo rate | 98 beats / 100 cycles | 99.80 (WINDOWS = 4) | `test=workload` | met |
| first beat on a closed tile | 12 cycles | 12 | `test=latency` | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 61,952 cells, 55,155 logic after synthesis (WINDOWS = 4, the smallest setting) | synthesis, runs/placement_registered_reads.rst | over the plan |
| SLVT share | 35% | 7.29% (narrow), 7.31% (full) of all cells after routing (RTL d761a73, runs/routed.rst; not rerun) | `make vt-share` | met |
| outline and utilization | 3:2 at 50% | 222.5 x 146.9 um die, 50.0% at placement, 55.7% routed | floorplan check on the final databases | met |
| narrow outline | about 55.5% | 211.2 x 146.9 um die, 54.4% at placement, 60.2% routed | floorplan check on the final databases | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 720 pins compared between the final databases of RTL d761a73 (pin compare); pin sides and order pass on the 55619d6 final databases (floorplan check) | `make pin-compare`, floorplan check | met |
| global route overflow (DR10) | none | 0 edges in both outlines at 20% layer adjustment | runs/clock_tree.rst | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed runs | met |
| router markers | none | 2 M4 spacing markers at the header macros in each outline; DRC 0 beyond stock rules, LVS passes | `signoff run`, runs/routed_second.rst | open |
| static IR drop | 2.5% per rail | 0.80% (5.63 mV), both outlines; power 92.9 mW (full), 92.7 mW (narrow), estimates | `signoff run`, runs/routed_second.rst | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass in both outlines | `signoff run`, runs/routed_second.rst | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 73.6 ps (full), 90.0 ps (narrow) at SS after routing; 33.0 and 42.8 ps after the clock tree | `signoff run`, `make clock-report` | open |
| clock pin slew at TT | 60 ps | 184 ps (full, 17 pins over), 204 ps (narrow, 14 pins) | `signoff run`, runs/routed_second.rst | open |
| scan | full scan, 8 chains | 11,818 scan flops, 7 chains of 1,678 on clk and 72 on hclk; every chain traced from scan_in to scan_out on both final databases | floorplan check; `make scan-shift` not run on these databases | open (shift simulation) |
| coverage | 90% of lines and branches | 100% (1,205 lines), 100% (516 branches) | `signoff run --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run --only mutants` | met, 3 survivors explained in doc/testbench.rst |

The second complete sign-off run (`signoff run` on both routed outlines,
every check, both modes, SS, TT and FF) ends in SIGNOFF FAIL, so the block
is **not signed off**. Lock, design, bench, coverage, mutants, size,
structure, equiv, rtl, placement, macros, grid, DRC, LVS, power, IR,
corners, parasitics, sdc, constrained, exceptions and goals pass. Every miss
stands in signoff/pending with its figure and cause; runs/routed_second.rst
records the run.

## Open items

- Setup misses by about 120 ps at SS, worst at the enables of the window-slot
  entry and halo queue clock gates, whose clocks arrive about 130 ps ahead of
  the registers; the fix read from the global-route report is to make those
  registers plain enabled registers. Hold misses on staging scan inputs.
- Port register skew and clock slew after routing; slew on the scan enable
  of the staging clock gate clones.
- `ahb_hresetn` reaches clock gate enables in the AHB slave, which the reset
  crossing entry does not allow.
- test=resets fails at gate level (both netlists); not traced.
- The ECO stage (flow/eco.tcl) now routes the whole block again after its
  repair, and has not been run.
- Scan shift simulation, clock report, SLVT share and pin comparison have
  not been run on the final databases of runs/routed_second.rst.
- 2 M4 spacing markers at the header macros' pins.
- The cell count is about 24% over the plan's 50,000 at the smallest
  `WINDOWS`; the sign-off limit is 100,000.
- The release port takes one release every three cycles.
- RTL freeze has not been declared: the clock gate enables above call for
  one more RTL change.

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
| `make eco eco-narrow` | the ECO stage on each routed database, then its final report and GDS (not yet run in its present form) |
| `make views views-narrow` | hand-off views in build/views/: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, both SDCs (built once, on the narrow routed database of RTL d761a73) |
| `make signoff` | all of the above from a clean checkout, `signoff run` on both outlines, and the project's own checks on the final databases (hours) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/design_review.rst, doc/pin_order.rst,
doc/spec_floorplan.rst, doc/spec_timing.rst, doc/models.rst,
doc/testbench.rst, doc/own_checks.rst, doc/layout_checks.rst.
