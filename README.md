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

![Placement of the full outline, sixth run](runs/layout_full.png)

The last sign-off figures come from the sixth run (runs/routed_sixth.rst):
`signoff run` on both ECO databases, design of commit bd251dc. The seventh
run (runs/routed_seventh.rst), `make signoff` from a clean clone of commit
6a99635 with the wire RC calibrated to the extraction, routed both outlines
and was stopped at its ECO stage, so its figures are the flow's own on the
routed databases and were not signed off. The last uninterrupted
`make signoff` is the fifth (runs/routed_fifth.rst, commit 008600c). Every
figure through an SRAM rests on the typical-only SRAM views and is an
estimate.

## Targets and results

| target | limit | full outline | narrow outline | run | state |
|---|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -63.1 ps, 300 endpoints (sign-off); -32.1 ps, TNS -0.5 ns (seventh, routed) | -57.9 ps, 900 endpoints (sign-off); -106.4 ps, TNS -5.1 ns (seventh, routed) | sixth (bd251dc), seventh (6a99635) | open |
| hold at SS and FF | 0 ps | -7.1 ps at FF, 1 scan input (sign-off); -3.5 ps at FF (seventh, routed) | -18.3 ps at SS, -8.2 ps at FF (sign-off); -9.7 ps at SS (seventh, routed) | sixth, seventh | open |
| global route estimate against extraction | within the repair margin | 10.8 ps kind on the worst 200 paths (was 30.9 ps); seventh run -14.4 ps at global route, -32.1 ps routed | 11.7 ps kind (was 34.1 ps); seventh run -96.6 ps at global route, -106.4 ps routed | runs/correlation.rst (bd251dc), seventh | margins 12 ps setup, 7 ps hold |
| sustained write rate | 98 beats / 100 cycles | 100.0 | same RTL | `test=workload` | met |
| sustained halo rate | 98 beats / 100 cycles | 99.80 (WINDOWS = 4) | same RTL | `test=workload` | met |
| halo rate, windows over several tiles | none set; the requirements expect under one beat a cycle below 8 windows | 100.00 beats / 100 cycles over 2x2 and 3x3 tiles at WINDOWS = 4, as at 8; 33 to 71 for windows of two to eight beats at both settings | same RTL | `test=spanning`, `make runs` | measured |
| first beat on a closed tile | 12 cycles | 12 | same RTL | `test=latency` | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 63,932 cells after synthesis, 56,984 logic cells, WINDOWS = 4, the smallest setting; the estimate is corrected to about 64,000 (doc/spec.rst, Size) | same netlist | `signoff run` (size), sixth | over the plan |
| SLVT share | 35% | 8.89% of all cells after the ECO stage | 10.10% | `make vt-share`, sixth | met |
| die area (locked goal) | 33,100 um2 | 218.592 x 151.2 um = 33,051 um2 | 207.36 x 151.2 um = 31,353 um2 (own goal 31,400) | flow/floorplan.tcl | met |
| utilization | 50% (full), about 55.5% (narrow) | 49.9% at placement, 54.8% routed | 54.6% by the floorplan's reckoning, 54.3% at placement, 59.4% routed | floorplan check, sixth | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 605 south pins on M5, 115 east pins on M4 | south unchanged, east pins 11.232 um west in the same order | `make pin-compare`, doc/pin_compare.csv, sixth | met |
| global route overflow (DR10) | none | 0 edges | 0 edges | sixth, seventh | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed on M2 to M7 | routed runs | met |
| router markers | none | 0; routing, DRC and LVS pass on the ECO database | 0; routing, DRC and LVS pass | `signoff run`, sixth; 0 in the seventh run's route | met |
| static IR drop | 2.5% per rail | 0.83%, power 95.1 mW, estimates | 0.83%, 95.1 mW | `signoff run`, sixth | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass | equiv and rtl pass | `signoff run`, sixth | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 44.9 ps at SS | 57.9 ps on 14 of 884 port registers (`port_settled` 65.1 ps early); 31.0 ps at global route with the port register buffers of d94f5b2 | `signoff run`, `make clock-report`, sixth; runs/clock_tree_ports.rst | met (full), open (narrow) |
| clock pin slew at TT | 60 ps | 62.7 ps on 1 pin | 134.5 ps on the 4 pins of one pixel-mask leaf | `signoff run`, sixth; cause in runs/clock_tree_ports.rst | open |
| signal slew at SS | 320 ps | 295 pins over, worst 724 ps | 330 pins over, worst 688 ps | `signoff run`, sixth | open; the ECO repair finds them on the extraction, its route is not proven (runs/eco_repair.rst) |
| scan | full scan, 8 chains | 11,819 scan flops, 7 chains of 1,678 on clk and 73 flops on hclk; shift simulation passes on every chain | the same chains, passes | `make scan-shift`, sixth | met |
| coverage | 90% of lines and branches | 100% (1,211 lines), 100% (524 branches) | same RTL | `signoff run`, sixth | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | same RTL | `signoff run`, sixth | met, 3 survivors explained in doc/testbench.rst |

The sixth sign-off run (every check, both modes, SS, TT and FF) ends in
SIGNOFF OPEN in both outlines, with slack, clocks and electrical open and
every miss in signoff/pending with its figure and cause. The block is
**not signed off**, and version 1.0 has not been released.

## Open items

- Setup at SS. With the calibrated wire RC the full outline's routed setup
  came to -32.1 ps (seventh run), from -63.1 ps signed off in the sixth.
  The narrow outline's global route repair stalled at -96.6 ps on the row
  sequencer's first row and routed at -106.4 ps; its cause was not read.
- The ECO stage's repair works on the routed database (it found 122 slew
  violations on the extraction in the full outline), but routing only the
  changed nets stops on DRT-1231 in OpenROAD's router, and a full route that
  also routed the clock tree again left hold at -238 ps (runs/eco_repair.rst).
  The stage now keeps the clock tree's wires. That form has not been run, so
  the ECO stage that `make signoff` runs is not proven.
- Hold misses of up to 7 ps (full) and 18 ps (narrow) in the sixth run's
  sign-off, -3.5 ps and -9.7 ps routed in the seventh.
- Port register skew in the narrow outline: 57.9 ps signed off. The port
  register buffers of commit d94f5b2 give 31.0 ps at global route; no
  routed run carries them yet.
- Clock slew at TT: 62.7 ps (full) and 134.5 ps (narrow), on gated leaves
  that the tree builder runs round the chain SRAM (runs/clock_tree_ports.rst).
  A clone on each side of the macro made hold and setup worse and was
  dropped. Not fixed.
- Signal slew over the 320 ps limit at SS: 295 pins (full) and 330 (narrow)
  in the sixth run, from route detours that the estimates do not see.
- The main reset fan-out to the clock gate enables was the narrow outline's
  worst path in the fifth run (-116.8 ps). A registered copy of the reset
  near each unit would cut it, at one more cycle of reset; it is not built.
- No clean `make signoff` of the current flow has reached sign-off; the
  seventh run was stopped at its ECO stage. `runs/signoff.csv` is not
  written yet, and lock was last checked in the fifth run.
- `make signoff` needs about 35 GB at its peak (two sign-off runs side by
  side). A detailed route beside it was killed by the kernel for memory.
- The cell count is about 28% over the plan's 50,000 at the smallest
  `WINDOWS`. The sign-off limit is 100,000.
- The release port takes one release every three cycles.

## Release

No version has been released. Version 1.0 is to go out from the best routed
databases once a clean `make signoff` of the current flow has run, with
`signoff run --release` on both configurations; that has not been run yet.

## RTL freeze

The RTL is frozen at commit acf47b6. A later RTL change needs a reason from
a report, a review or a failing test, given in its commit message and in
runs/. Two have been made, each for a sign-off report: 276dacc (the clk
bus reset synchronizer takes the port in test mode, runs/routed_fourth.rst)
and 59813a9 (the header check and the staging room check leave the word
registers' enables, runs/routed_sixth.rst).

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make.
`make model` also needs rumur (Debian package `rumur`) and a C compiler, and
`make layout-pictures` ImageMagick's `convert`.

## Use

| command | does |
|---|---|
| `make ci-test` | the test command, which CI runs as `make -j3 ci-test FLOW_THREADS=5` (27 minutes from a clean clone with an empty HOME at commit 3ef4eb2, beside two detailed routes): `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement of both outlines with its stage checks and the floorplan check (each also shown to fail on bad inputs), and `signoff run --early` on both placed databases |
| `make runs` | the twelve bench runs and the multi-tile rate run (`test=spanning`), quickly |
| `make model` | the Murphi models (outside CI) |
| `make placed placed-narrow` | synthesis and placement of both outlines |
| `make routed routed-narrow` | clock tree, routing, fill and GDS of both outlines |
| `make eco eco-narrow` | the ECO stage on each routed database (VT swap on failing setup paths and back on hold paths, which moves no wire, flow/eco.tcl), then its final report and GDS; sign-off, the own checks and the views read its database |
| `make views views-narrow` | hand-off views in build/views/ from the ECO databases: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, and each mode's constraints resolved into a stand-alone SDC (doc/integration.rst) |
| `make signoff` | both outlines from a clean checkout through the ECO stage, then `signoff run` on both and the project's own checks of both ECO databases side by side (about four hours at `-j2 FLOW_THREADS=6`, and about 35 GB at the sign-off peak); `SIGNOFF_FLAGS=--record` keeps the figures in runs/signoff.csv |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines (committed as doc/pin_compare.csv) |
| `make layout-pictures` | the placement pictures of both ECO databases, runs/layout_*.png |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/integration.rst (integration notes),
doc/design_review.rst, doc/pin_order.rst, doc/spec_floorplan.rst,
doc/spec_timing.rst, doc/models.rst, doc/testbench.rst, doc/own_checks.rst,
doc/layout_checks.rst.
