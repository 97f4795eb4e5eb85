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

The routed figures below come from the sixth run (runs/routed_sixth.rst):
the RTL of commit 59813a9 (frozen at acf47b6, with two later changes for
sign-off reports), the flow of commit d7c9874 and the ECO stage of commit
bd251dc, signed off on the ECO databases. The last run that was one
uninterrupted `make signoff` from a clean checkout is the fifth
(runs/routed_fifth.rst, commit 008600c). Earlier figures name their run and
RTL. Every figure through an SRAM rests on the typical-only SRAM views and
is an estimate.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS | 937.5 ps | -63.1 ps (full, 300 endpoints), -57.9 ps (narrow, 900 endpoints): bank address paths over one long wire, the lookup's in-flight state (fifth run: -131.5 and -116.8 ps) | `signoff run`, runs/routed_sixth.rst | open |
| hold at SS and FF | 0 ps | -7.1 ps at FF on 1 scan input (full); -18.3 ps at SS and -8.2 ps at FF on 2 and 4 endpoints (narrow); shift-mode removal met | `signoff run`, runs/routed_sixth.rst | open |
| setup after placement (ideal clocks) | -47 ps | -46.5 ps at 4 threads, -54.1 ps at 6 threads (full); -61.6 ps (narrow), on the RTL of acf47b6 | runs/placement_registered_reads.rst | met at 4 threads only |
| sustained write rate | 98 beats / 100 cycles | 100.0 | `test=workload` | met |
| sustained halo rate | 98 beats / 100 cycles | 99.80 (WINDOWS = 4) | `test=workload` | met |
| first beat on a closed tile | 12 cycles | 12 | `test=latency` | met, no cycle to spare |
| size | about 50,000 cells (sign-off limit 100,000) | 63,932 cells after synthesis, 56,984 logic cells (WINDOWS = 4, the smallest setting) | `signoff run` (size), runs/routed_sixth.rst | over the plan |
| SLVT share | 35% | 8.89% (full), 10.10% (narrow) of all cells after the ECO stage | `make vt-share`, runs/routed_sixth.rst | met |
| outline and utilization | 3:2 at 50% | 218.6 x 151.2 um die, 49.9% at placement, 54.8% routed | floorplan check, runs/routed_sixth.rst | met |
| narrow outline | about 55.5% | 207.4 x 151.2 um die, 54.3% at placement, 59.4% routed | floorplan check, runs/routed_sixth.rst | met |
| pins | south wide buses in lane order, east control, east pins follow the edge | 720 pins compared; south, north and west unchanged, east pins on the new edge in the same order | `make pin-compare`, floorplan check, runs/routed_sixth.rst | met |
| global route overflow (DR10) | none | 0 edges in both outlines at 20% layer adjustment | runs/routed_sixth.rst | met |
| signal layers | M1 to M7 | routed on M2 to M7 | routed runs | met |
| router markers | none | 0 in both outlines; routing, DRC and LVS pass on the ECO databases | `signoff run`, runs/routed_sixth.rst | met |
| static IR drop | 2.5% per rail | 0.83% (full), 0.83% (narrow); power 95.1 mW in both, estimates | `signoff run`, runs/routed_sixth.rst | met |
| equivalence | final netlist equals the synthesized netlist and the RTL | equiv and rtl pass in both outlines | `signoff run`, runs/routed_sixth.rst | met |
| port register skew | 5% of the period or 30 ps (46.9 ps) | 44.9 ps (full), 57.9 ps on 14 of 884 port registers (narrow) at SS after routing (own clock report: passes, and 65.1 ps on `port_settled`) | `signoff run`, `make clock-report`, runs/routed_sixth.rst | met (full), open (narrow) |
| clock pin slew at TT | 60 ps | 62.7 ps on 1 pin (full), 134.5 ps on 4 pins (narrow) | `signoff run`, runs/routed_sixth.rst | open |
| scan | full scan, 8 chains | 11,819 scan flops, 7 chains of 1,678 on clk and 73 flops on hclk; shift simulation passes on every chain of both ECO databases | `make scan-shift`, floorplan check | met |
| coverage | 90% of lines and branches | 100% (1,211 lines), 100% (524 branches) | `signoff run`, runs/routed_sixth.rst | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff run`, runs/routed_sixth.rst | met, 3 survivors explained in doc/testbench.rst |

The sixth sign-off run (`signoff run` on both ECO databases, every check,
both modes, SS, TT and FF) ends in SIGNOFF OPEN in both outlines, with
slack, clocks, electrical and record open and every miss in signoff/pending
with its figure and cause. The fifth run, one uninterrupted `make signoff`
from a clean clone beside the locked limits, also ended in SIGNOFF OPEN in
both outlines with lock passed (runs/routed_fifth.rst).
The block is **not signed off**.

## Open items

- Setup misses by 63 ps (full) and 58 ps (narrow) at SS. The full outline's
  worst paths are the data bank address paths from the descriptor queue,
  whose last inverter drives the macro pin over a 64 fF net. Global route
  saw +0.6 ps (full) and -23.2 ps (narrow) after repair, so the routed
  wires add about 40 to 60 ps that the repair does not see.
- Hold misses of up to 7 ps (full, 1 endpoint at FF) and 18 ps (narrow, 2
  endpoints at SS) after routing. The ECO stage's RVT swap found no more
  cells with setup room on those paths.
- Port register skew in the narrow outline: 57.9 ps on 14 of 884 port
  registers, against 44.9 ps (met) in the full one.
- Clock slew at TT: 62.7 ps on 1 pin (full), 134.5 ps on 4 pins of one
  pixel-mask leaf (narrow).
- Signal slew over the 320 ps limit at SS: 295 pins (full), 330 (narrow),
  on long nets such as the bank address drivers. A 20% repair margin made
  the full outline's legalization fail in the fourth run.
- The main reset fan-out to the clock gate enables was the narrow outline's
  worst path in the fifth run (-116.8 ps). A registered copy of the reset
  near each unit would cut it, at one more cycle of reset; it is not built.
- The ECO stage swaps VT views only (no buffers or sizes), so it moves
  setup by a few picoseconds where the failing paths are SLVT already.
- `make signoff` needs about 35 GB at its peak (two sign-off runs side by
  side). A detailed route beside it was killed by the kernel for memory.
- The cell count is about 28% over the plan's 50,000 at the smallest
  `WINDOWS`. The sign-off limit is 100,000.
- The release port takes one release every three cycles.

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
`make model` also needs rumur (Debian package `rumur`) and a C compiler.

## Use

| command | does |
|---|---|
| `make ci-test` | the test command, which CI runs as `make -j3 ci-test FLOW_THREADS=5` (about 24 minutes from a clean checkout on a loaded machine): `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement of both outlines with its stage checks and the floorplan check (each also shown to fail on bad inputs), and `signoff run --early` on both placed databases |
| `make runs` | the twelve bench runs, quickly |
| `make model` | the Murphi models (outside CI) |
| `make placed placed-narrow` | synthesis and placement of both outlines |
| `make routed routed-narrow` | clock tree, routing, fill and GDS of both outlines |
| `make eco eco-narrow` | the ECO stage on each routed database (VT swap on failing paths, no wire moved), then its final report and GDS; sign-off, the own checks and the views read its database |
| `make views views-narrow` | hand-off views in build/views/ from the ECO databases: GDS, abstract LEF, Liberty at SS, TT and FF (one corner an OpenROAD session), netlist, SPEF, both SDCs (built from the sixth run's ECO databases of both outlines, commit 0dff0b4) |
| `make signoff` | both outlines from a clean checkout through the ECO stage, then `signoff run` on both and the project's own checks of both ECO databases side by side (about three hours at `-j2 FLOW_THREADS=6`, and about 35 GB at the sign-off peak) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain of a database, four-state reset simulation of the RTL |
| `make clock-report`, `make vt-share`, `make pin-compare` | skew and insertion at port registers and SRAM clock pins, SLVT share, pin table between the outlines |

The block is flat, so there is no flat-timing script across a hierarchy.

Documents: doc/spec.rst (specification), doc/interface.rst (ports,
registers, ordering), doc/design_review.rst, doc/pin_order.rst,
doc/spec_floorplan.rst, doc/spec_timing.rst, doc/models.rst,
doc/testbench.rst, doc/own_checks.rst, doc/layout_checks.rst.
