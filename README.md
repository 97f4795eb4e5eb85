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

![Placement of the narrow outline, eighth run](runs/layout_narrow.png)

The figures below come from the eighth run (runs/routed_eighth.rst): one
`make signoff` from a clean clone of commit c5f723b beside the locked
limits, which built both outlines from one synthesized netlist through
routing and the ECO stage and ran `signoff run --record` on both. Both
outlines end in SIGNOFF OPEN, with slack, clocks and electrical open, so the
block is **not signed off**. Every figure through an SRAM rests on the
typical-only SRAM views and is an estimate.

## Targets and results

| target | limit | full outline | narrow outline | run | state |
|---|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -31.8 ps on 25 endpoints, TNS -0.29 ns | -39.7 ps on 21 endpoints, TNS -0.24 ns | eighth (c5f723b) | open |
| hold at SS and FF | 0 ps | -7.3 ps at FF on one scan input | +0.2 ps | eighth | open (full), met (narrow) |
| sustained write rate | 98 beats / 100 cycles | 100.0 | same RTL | `test=workload`, eighth | met |
| sustained halo rate | 98 beats / 100 cycles | 99.8 (WINDOWS = 4) | same RTL | `test=workload`, eighth | met |
| halo rate, windows over several tiles | none set; the requirements expect under one beat a cycle below 8 windows | 100.00 beats / 100 cycles over 2x2 and 3x3 tiles at WINDOWS = 4, as at 8; 33 to 71 for windows of two to eight beats at both settings | same RTL | `test=spanning`, `make runs` | measured |
| first beat on a closed tile | 12 cycles | 12 | same RTL | `test=latency`, eighth | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 63,932 cells after synthesis, 56,984 logic cells, WINDOWS = 4, the smallest setting; the estimate is corrected to about 64,000 (doc/spec.rst, Size) | same netlist | `signoff run` (size), eighth | over the plan |
| SLVT share | 35% | 8.66% of all cells after the ECO stage | 8.32% | `make vt-share`, eighth | met |
| die area (locked goal) | 33,100 um2 | 218.592 x 151.2 um = 33,051 um2 | 207.36 x 151.2 um = 31,353 um2 (own goal 31,400) | flow/floorplan.tcl, eighth | met |
| utilization | 50% (full), about 55.5% (narrow) | 50.3% at placement, 55.3% routed | 54.7% at placement, 60.2% routed | floorplan check, eighth | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 605 south pins on M5, 115 east pins on M4 | south unchanged, east pins 11.232 um west in the same order | `make pin-compare`, doc/pin_compare.csv, eighth | met |
| global route overflow | none | 0 | 0 | eighth | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed on M2 to M7 | eighth | met |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers; routing, DRC and LVS pass | the same | `signoff run`, eighth | met |
| static IR drop | 2.5% per rail | 0.83%, power 95.4 mW at TT, estimates | 0.83%, 95.1 mW | `signoff run`, eighth | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass | equiv, rtl and frozen pass | `signoff run`, eighth | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 87.3 ps, one staging word register of 883 | 53.3 ps, one of 884 | `signoff run`, `make clock-report`, eighth | open |
| clock pin slew at TT | 60 ps | 136.2 ps on 8 pins | 143.4 ps on 1 pin | `signoff run`, eighth | open |
| signal slew at SS | 320 ps | 112 pins over, worst 472 ps | 69 pins over, worst 374 ps | `signoff run`, eighth | open |
| capacitance | Liberty limits | 1 pin 0.1 fF over | 1 pin 0.01 fF over at TT | `signoff run`, eighth | open |
| scan | full scan, 8 chains | 11,819 scan flops, 7 chains of 1,678 on clk and 73 flops on hclk; shift simulation passes on every chain | the same chains, passes | `make scan-shift`, eighth | met |
| coverage | 90% of lines and branches | 100% (1,211 lines), 100% (524 branches) | same RTL | `signoff run`, eighth | met, in CI |
| mutants | 85% of all, 70% in control | 29 of 30, 18 of 20 | same RTL | `signoff run`, eighth | met, 3 survivors explained in doc/testbench.rst |

The eighth run gained on the sixth (the last full sign-off before it) in
every open class: setup from -63.1 / -57.9 ps, hold in the narrow outline
from -18.3 ps, and slew from 295 / 330 pins. The clock slew and port skew
misses grew and moved to the staging queues' gated leaves.

## Open items

Each is in signoff/pending with its figure, cause and the attempts made.

- Setup at SS: the worst endpoints in both outlines are clock gate clone
  enables. In the full outline the main reset's second stage drives them;
  the registered copy of the reset near each unit would cut that path, at
  one more cycle of reset, and is not built. In the narrow outline
  `stage_data_bank[4]` drives the stage gate clones across the core.
- Hold at FF: one scan input in the full outline, -7.3 ps.
- Clock slew at TT and port register skew: gated leaves of the staging
  queues, whose clones still leave leaf nets too long once routed. The one
  port register over the skew limit in each outline is the last flop of
  scan chain 6, which drives `scan_out[6]` from such a leaf.
- Signal slew at SS: 112 and 69 pins, the worst on a staging gated clock
  (full) and on clock gate test enables (narrow).
- Own clock report: the staging word register above, and late SRAM clock
  pins up to 68.5 ps after the registers' mean against our design target of
  60 ps.
- The ECO stage only swaps VT views. Sizing and buffering on the routed
  database, routed again, extracted 31 ps worse than the swaps alone, and
  routing only the changed nets stops in OpenROAD's router on DRT-1231
  (runs/eco_repair.rst).
- `make signoff` needs about 35 GB at its peak (two sign-off runs side by
  side). A detailed route beside it can be ended by the kernel for memory.
- The cell count is about 28% over the plan's 50,000 at the smallest
  `WINDOWS`. The sign-off limit is 100,000.
- The release port takes one release every three cycles.

## Release

Version 1.0 is commit 6cee85b, tagged `v1.0`. Its design and flow are those of
commit c5f723b, and its figures are the eighth run's `make signoff`
(runs/routed_eighth.rst, runs/signoff.csv); the commits after c5f723b
change only documents, run records and the list of open items. Signed off: nothing, since both
outlines end in SIGNOFF OPEN. Met at sign-off: everything in the table
marked met, among them lock, DRC, LVS, routing, IR drop, equivalence, the
frozen netlist of the narrow outline, bench, coverage and mutants. Not met:
setup, hold (full outline), clock slew, port register skew, signal slew and
capacitance, and our own SRAM clock target. The hand-off views are built by
`make views views-narrow` from the ECO databases. `signoff run --release`
on both configurations from the tagged commit ends in SIGNOFF FAIL with the
same three classes failing and lock and record passing
(runs/release_1_0.rst).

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
| `make ci-test` | the test command, which CI runs as `make -j3 ci-test FLOW_THREADS=5` (18 minutes in CI at commit 33be93f, and 27 minutes from a clean clone with an empty HOME at commit 3ef4eb2 beside two detailed routes): `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement of both outlines with its stage checks and the floorplan check (each also shown to fail on bad inputs), and `signoff run --early` on both placed databases |
| `make runs` | the twelve bench runs and the multi-tile rate run (`test=spanning`), quickly |
| `make model` | the Murphi models (outside CI) |
| `make placed placed-narrow` | synthesis and placement of both outlines |
| `make routed routed-narrow` | clock tree, routing, fill and GDS of both outlines |
| `make eco eco-narrow` | the ECO stage on each routed database (VT swap on failing setup paths, then of clock gates whose enables fail setup, one at a time, and back on hold paths, which moves no wire, flow/eco.tcl), then its final report and GDS; sign-off, the own checks and the views read its database |
| `make views views-narrow` | hand-off views in build/views/ from the ECO databases: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, and each mode's constraints resolved into a stand-alone SDC (doc/integration.rst) |
| `make signoff` | both outlines from a clean checkout through the ECO stage, then `signoff run` on both and the project's own checks of both ECO databases side by side (2 h 8 min at `-j2 FLOW_THREADS=6` with nothing beside it in the eighth run, and about 35 GB at the sign-off peak); `SIGNOFF_FLAGS=--record` keeps the figures in runs/signoff.csv |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines (committed as doc/pin_compare.csv) |
| `make layout-pictures` | the placement pictures of both ECO databases, runs/layout_*.png |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/integration.rst (integration notes),
doc/design_review.rst, doc/pin_order.rst, doc/spec_floorplan.rst,
doc/spec_timing.rst, doc/models.rst, doc/testbench.rst, doc/own_checks.rst,
doc/layout_checks.rst.
