# Udine-TC tile cache

The compressed feature-map tile cache of one compute cluster of an automotive
vision NPU. The MAC array writes 4x4-pixel tiles as 256-bit beats; the block
compresses each beat to a zero mask and its nonzero bytes, keeps the tiles in
eight 256x128 SRAM banks with headers and chain words in three smaller
macros, and returns pixel windows (a tile and its halo) to the next fused
layer, decompressed, at one beat a cycle. A tile is freed after its last
reader releases it. Configuration and status use AHB-Lite.

The block is closed flat in ASAP7 at 937.5 ps (1066.7 MHz), about 64,000
cells (planned at 50,000) and 11 macros, and then again in an outline 5%
narrower from the same synthesized netlist.

![Placement of the narrow outline with its 39 spare groups, seventeenth run](runs/layout_narrow.png)

Both outlines carry spare cells in their base layers for metal-only
changes: 44 groups of 16 cells in the full outline and 39 in the narrow one
(doc/spec_floorplan.rst, Spare cells; doc/integration.rst, Spare cells).
The figures below are the seventeenth run's (runs/routed_seventeenth.rst)
unless a row names another. That run laid out the RTL with the release path,
request port and register bridge changes (RTL freeze, below) in both
outlines. Its last ECO stage (part C) also checks the SRAM clock pins on the
routed extraction, and on its databases sign-off gave SIGNOFF PASS in both
outlines at commit 5218e10, with every own check passing. The narrow
outline's database is byte for byte that of the ECO stage before it.
Release 1.5 is cut from this run (Release, below). Every figure through an
SRAM rests on the typical-only SRAM views and is an estimate.

## Targets and results

| target | limit | full outline | narrow outline | run | state |
|---|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | +10.68 ps | +2.03 ps | `signoff run`, seventeenth | met |
| hold at SS and FF | 0 ps | +5.13 ps | +5.77 ps | `signoff run`, seventeenth | met |
| sustained write rate | 98 beats / 100 cycles | 100.0 on the workload's mixed data, written back to back while its windows stream out; 94.2 to 97.0 for tiles with no zero byte written back to back while 8x8 windows are read at full rate with `hd_ready` high, at WINDOWS = 4 and 16 | same RTL | `test=workload` in `signoff run`, seventeenth; `+test=workload +workload_dense` with the default seed and seeds 1 to 3 at each setting | met on mixed data; under 98 for incompressible tiles, whose words wait in the line staging while data reads take the banks |
| sustained halo rate | 98 beats / 100 cycles | 99.55 (WINDOWS = 4) | same RTL | `test=workload` in `signoff run`, seventeenth | met |
| halo rate, windows over several tiles | none set; the requirements expect under one beat a cycle below 8 windows | 100.00 beats / 100 cycles over 2x2 and 3x3 tiles at WINDOWS = 4, as at 8; windows of two to eight beats across tile edges, each starting at pixel (3, 3) of its first tile (column and row 1 to 3 for 1x8 and 8x1), requested back to back on resident tiles with no release: 59.0 to 100 at WINDOWS = 4 and 62.7 to 100 at 16 over 16 seeds, on tiles that are all zero, sparse (up to four nonzero bytes a pixel), half (each byte nonzero with a chance of one half), of mixed density (a chance drawn for each tile from 0 to 100%) or with no zero byte, and on the default draw of these kinds; 2x1 windows return 59.0 to 66.7 at 4 and 66.7 to 100.0 at 16, the least on tiles with no zero byte; 33.4 to 100 when each window's releases follow it, on the default draw. Other placements can return less, for example 72.0 to 76.0 for 2x4 windows split two and two across the tile edge (specification, Read path) | same RTL | `test=spanning`, `make runs`; `+test=spanning +span_small +span_hold_releases`, with `+span_data=` and `+seed=1` to `15`, and `+span_small` alone for the releases; `+span_shape=corner2x4 +span_column=3 +span_row=2` for the split windows; `test=latency` in `signoff run` checks its own draw of 3x2 windows with no release against the least of the table's 3x2 row (91.7 at 4, 91.0 at 16) and gives 99.20 and 100.00 (`make runs`) | measured; one 3x2 draw checked against the 3x2 row's least |
| first beat on a closed tile | 12 cycles | 12 | same RTL | `test=latency` in `signoff run`, seventeenth | met, no cycle to spare |
| size | about 50,000 cells (the limits plan 100,000; sign-off allows 150,000) | 63,801 cells after synthesis, 56,886 logic cells, WINDOWS = 4, the smallest setting; the estimate is corrected to about 64,000 (doc/spec.rst, Size) | same netlist | `signoff run` (size), seventeenth | over the plan |
| SLVT share | 35% | 9.03% of all cells after the ECO stage | 9.15% | `make vt-share`, seventeenth | met |
| die area (locked goal) | 33,100 um2 | 218.592 x 151.2 um = 33,051 um2 | 207.36 x 151.2 um = 31,353 um2 (own goal 31,400) | flow/floorplan.tcl, `signoff run` (goals), seventeenth | met |
| utilization | 50% (full), about 55.5% (narrow) | 50.6% at placement with the spare cells (50.0% without them), 56.1% after the ECO stage | 55.0% (54.5% without), 60.4% after the ECO stage | floorplan check, seventeenth | met |
| spare cells | about 1% of the cells, spread over the standard-cell area, more near the register block, release path and halo control | 44 groups, 704 cells (1.0%), fixed and tied; every row point of the band and the east region within 24.9 um of a group; 13, 14 and 23 groups within 40 um of the register block, release path and window slots | 39 groups, 624 cells (0.9%); 26.7 um; 11, 12 and 17 groups | floorplan check, seventeenth | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 605 south pins on M5, 115 east pins on M4 | south unchanged, east pins 11.232 um west in the same order | `make pin-compare`, doc/pin_compare.csv, seventeenth | met |
| global route overflow | none | 0 | 0 | flow log, seventeenth | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed on M2 to M7 | `signoff run` (routing), seventeenth | met |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | routing, DRC and LVS pass | routing, DRC and LVS pass | `signoff run`, seventeenth | met |
| static IR drop | 2.5% per rail | 0.83%, power 96.2 mW at TT, estimates | 0.83%, 95.9 mW | `signoff run`, seventeenth | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass | equiv, rtl and frozen pass | `signoff run`, seventeenth | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 31.1 ps at SS (33.2 ps in `signoff run`) | 26.7 ps (26.6 ps) | `make clock-report`, seventeenth | met |
| SRAM clock pins | the block's own target: 60 ps from the clk registers' mean | +57.4 ps at worst at SS (data bank 7), data bank 5 +53.9 ps | -42.6 to -2.4 ps | `make clock-report`, seventeenth | met |
| clock pin slew at TT | 60 ps | 30.4 ps | 42.2 ps | `signoff run`, seventeenth | met |
| signal slew at SS and FF | 320 ps | none over, worst 292.1 ps | none over, worst 286.1 ps | `signoff run`, seventeenth | met |
| capacitance | Liberty limits | none over | none over | `signoff run`, seventeenth | met |
| scan | full scan, 8 chains | 11,824 scan flops, 7 chains of 1,678 or 1,679 on clk and 75 flops on hclk; shift simulation passes on every chain | the same chains, passes | `make scan-shift`, seventeenth | met |
| coverage | 90% of lines and branches | 100% (1,219 lines), 100% (526 branches) | same RTL | `signoff run`, seventeenth | met, in CI |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 | same RTL | `signoff run`, seventeenth | met, 2 survivors explained in doc/testbench.rst |

## Open items

signoff/pending is empty: nothing fails in either outline's sign-off or own
checks (seventeenth run, part C). The ECO stage now feeds an SRAM whose clock
pin is more than 60 ps late on the routed extraction from one tree level up,
which brought data bank 5 from +77.4 to +53.9 ps; data banks 6 and 7, behind
the same 40 um clock wire, stand at +57.1 and +57.4 ps, within 3 ps of that
target (runs/routed_seventeenth.rst).

- Setup margins are +10.7 ps (full) and +2.0 ps (narrow, on the main reset's
  fan-out to a clock gate enable), and hold margins +5.1 and +5.8 ps, all
  resting on the typical-only SRAM views. A chip-level analysis that reads
  hold a few ps worse than the block alone would miss.
- The ECO stage routes every net again in detail from its guides, which
  changes the slew of nets that its repair leaves alone by up to about 40%.
  Its slew margin is therefore 10% in the full outline and 25% in the
  narrow one, the setting that ended clean in each (runs/routed_seventeenth.rst).
- The narrow outline's repeat is shown through global routing (three runs
  equal, runs/narrow_repeat.rst); its detailed routing and ECO stage were
  run once with the legalization change. The full outline repeats exactly.
- The check against the power grid can take several sessions, since the
  router stops on pins of nets that it was not given (DRT-1231) and each
  session adds more nets (three in the thirteenth run's full outline). In
  the seventeenth run it found no net with a marker, in one session each.
- The registered copy of the main reset near each unit is not built; no
  clock gate enable misses setup, and the narrow outline's worst setup path
  is one of them (+2.0 ps).
- `make signoff` needs about 35 GB at its peak (two sign-off runs side by
  side). A detailed route beside it can be ended by the kernel for memory.
  In part C the kernel ended the narrow outline's sign-off run beside the
  full one and the own checks, and it ran again by itself.
- The cell count is about 28% over the plan's 50,000 at the smallest
  `WINDOWS`.
- The release port takes one release every three cycles.

## Release

Version 1.5 is the commit tagged `v1.5`, with the seventeenth run's
figures (part C); its release run gave SIGNOFF PASS in both outlines
(runs/release_1_5.rst). It adds the ECO stage's check of the SRAM clock
pins on the routed extraction to release 1.4, which brings the full
outline's clock report inside the block's own target. Each release record
keeps its changes since the release before it.

| tag | commit | run | verdict |
|---|---|---|---|
| v1.5 | this tag | seventeenth, part C (runs/routed_seventeenth.rst, runs/release_1_5.rst) | SIGNOFF PASS in both outlines |
| v1.4 | 13bca5f | seventeenth (runs/routed_seventeenth.rst, runs/release_1_4.rst) | SIGNOFF PASS in both outlines |
| v1.3 | 657a3fd | thirteenth (runs/routed_thirteenth.rst, runs/release_1_3.rst) | SIGNOFF PASS in both outlines |
| v1.2 | e759e28 | twelfth (runs/routed_twelfth.rst, runs/release_1_2.rst) | SIGNOFF PASS in both outlines |
| v1.1 | 6b83833 | ninth (runs/routed_ninth.rst, runs/release_1_1.rst) | SIGNOFF FAIL: setup and signal slew in both outlines |
| v1.0 | 6cee85b | eighth (runs/routed_eighth.rst, runs/release_1_0.rst) | SIGNOFF FAIL: slack, clocks and electrical in both outlines |

## RTL freeze

The RTL is frozen at commit acf47b6. A later RTL change needs a reason from
a report, a review or a failing test, given in its commit message and in
runs/. Three have been made: 276dacc (the clk bus reset synchronizer takes
the port in test mode, runs/routed_fourth.rst), 59813a9 (the header check
and the staging room check leave the word registers' enables,
runs/routed_sixth.rst), and fe2aade to e25708d, laid out together in the
seventeenth run (runs/routed_seventeenth.rst): a release that frees
nothing no longer waits for earlier windows, and a held release is checked
again at a close in its slot (legal traffic hung); `rq_ready` resets to 1
and rises with the other ready outputs; a one-sided reset of the register
bridge keeps each half's held fields until the other half is in reset; and
the unused rtl/tile_cover.v is gone. Each has a test that failed before it
(doc/testbench.rst, Results; `make bridge-probe`; `make check-sources`).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.
`make model` also needs rumur (Debian package `rumur`) and a C compiler, and
`make layout-pictures` ImageMagick's `convert`.

## Use

| command | does |
|---|---|
| `make ci-test` | the test command, which CI runs as `make -j8 ci-test FLOW_THREADS=5` (26.2 minutes from a clean clone with an empty HOME at commit 144eadc with nothing beside it, of which global placement of the two outlines side by side takes about 9 and synthesis 4): the source list and shift budget checks and the bridge held-field probe (`make ci-sources`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement of both outlines with its stage checks and the floorplan check (each also shown to fail on bad inputs), and `signoff run --early` on both placed databases |
| `make runs` | the twelve bench runs and the multi-tile rate run (`test=spanning`), quickly |
| `make model` | the Murphi models (outside CI) |
| `make placed placed-narrow` | synthesis and placement of both outlines |
| `make routed routed-narrow` | clock tree, routing, fill and GDS of both outlines |
| `make eco eco-narrow` | the ECO stage on each routed database (flow/eco.tcl): VT swaps on failing setup paths, of clock gates whose enables fail setup and of clock drivers over the clock slew limit at TT, and back on hold paths, which move no wire; then a repair with only the changed nets routed globally and every net routed again in detail from its guides, kept only if the route ends clean (`ECO_ROUTED_REPAIR=0` leaves it out); then a VT touch-up on the extraction of the result (flow/eco_vt.tcl), a new route of any net with a marker against VDD or VSS in up to four sessions (flow/eco_markers.tcl), its final report and GDS; sign-off, the own checks and the views read its database |
| `make eco-touchup eco-touchup-narrow` | the ECO stage's touch-up, check against the power grid, final report and GDS alone, on the ECO database that is there |
| `make views views-narrow` | hand-off views in build/views/ from the ECO databases: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, and each mode's constraints resolved into a stand-alone SDC (doc/integration.rst) |
| `make signoff` | both outlines from a clean checkout through the ECO stage, then `make signoff-checks`: `signoff run` on both and the project's own checks of both ECO databases side by side (3 h 24 min at `-j2 FLOW_THREADS=6` in the thirteenth run, 3 h 53 min in the twelfth, of which the ECO stage about 1 h 30 min and the checks 23 to 29 min, and about 35 GB at the sign-off peak); `SIGNOFF_FLAGS=--record` keeps the figures in runs/signoff.csv |
| `make scan-shift`, `make reset-sim`, `make bridge-probe` | scan shift through every chain of a database, four-state reset simulation of the RTL, the register bridge's held-field check in the reset sweeps |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines (committed as doc/pin_compare.csv) |
| `make layout-pictures` | the placement pictures of both ECO databases, runs/layout_*.png |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/integration.rst (integration notes),
doc/design_review.rst, doc/pin_order.rst, doc/spec_floorplan.rst,
doc/spec_timing.rst, doc/models.rst, doc/testbench.rst, doc/own_checks.rst,
doc/layout_checks.rst.
