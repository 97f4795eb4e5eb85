Sixth routed run: word enables off the late checks, scan flop sizing, VT-swap ECO
================================================================================

The fifth run (runs/routed_fifth.rst) left setup misses of 131.5 ps (full)
and 116.8 ps (narrow) at SS. We read its failing endpoints by start and end
group on the routed databases with their sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints (full / narrow)
     - worst (full / narrow)
   * - header bank read data
     - window-slot band entries
     - 696 / 696
     - -73.0 / -135.1 ps
   * - staging valid flags and bank choice
     - staging words
     - 338 / 515
     - -131.5 / -107.9 ps
   * - header bank read data
     - descriptor queue item fields
     - 128 / 228
     - -55.3 / -121.4 ps
   * - bank requests of the descriptor queue and the mask lanes
     - data bank address pins
     - 31 / 25
     - -68.0 / -121.6 ps

What changed
------------

- RTL after freeze (59813a9), for the report above. The band entries of a
  window slot loaded on a column release that waited for this cycle's header
  check. A slot reads the release only while the column's entry holds a
  header, and then the sequencer walks that stored header, so the release
  is now taken from the stored header's push alone. The descriptor queue
  loads an item's fields at its free tail entry on every offer and counts
  the item on the push, so the header check reaches only its pointers. The
  staging word multiplexers take the offered word pair, and the room check
  of the eight queues reaches only the loads. ``signoff run --only
  lock,design,bench,mutants,coverage`` passed, with the same three surviving
  mutants and the same throughput and first-beat latency.
- Scan flop sizing (d7c9874). The command line bars every SDF cell, so
  repair could not size a scan flop. An SDFHx1 drove 17 fF at 215 ps of
  slew at the head of the bank address paths. The tree stage and the
  global-route stage now free SDFHx2 to SDFHx4: 51 (full) and 42 (narrow)
  flops were sized up.
- ECO stage (e444730, bd251dc). Cells on failing setup paths take their SLVT
  views while every pin keeps 10 ps of hold slack, and cells on failing
  hold paths with 30 ps of setup room take their RVT views. The VT views
  share size, pins and metal, so no wire moves. ``make signoff``, the own
  checks and the views now read the ECO variant.

How the run was made
--------------------

In a clone of the working tree at these commits, ``make placed
placed-narrow`` built both outlines to placement at 3 threads. The tree
stage and global route ran as the flow's own make targets for
``5_1_grt.odb`` at 3 threads, alongside the fifth run. ``make routed`` and
``make routed-narrow`` then carried both outlines through detailed routing
(6 and 5 threads) and ``make -j2 signoff FLOW_THREADS=6`` through the ECO
stage and sign-off. The first detailed route of the full outline was killed
by the kernel for memory while the fifth run's sign-off ran beside it, the
narrow one was stopped for the same reason, and both were run again. This clone did not stand beside the locked limits, so lock
printed N/A. Every figure through an SRAM rests on the typical-only SRAM
views and is an estimate.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - clock gates cloned / clones
     - 50 of 62 / 430 (was 480)
     - 53 of 62 / 414 (was 422)
   * - setup / hold after the tree stage's repair
     - -0.9 / +4.2 ps (was -10.0 / +5.0)
     - -1.2 / +3.9 ps, legalized in one pass (was -61.9 / +4.8)
   * - hold buffers in the tree stage
     - 1,451 (was 695)
     - 1,321 (was 1,231)
   * - setup at global route, before / after repair
     - -160.9 / +0.6 ps (was -172.9 / -65.6)
     - -154.1 / -23.2 ps (was -144.9 / -95.0)
   * - global route wire length, overflow
     - 974,301 um, 0
     - 914,574 um, 0
   * - detailed route violations
     - 0
     - 0

The ECO stage
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - full
     - narrow
   * - routed database (before)
     - setup -63.4 ps (3.9 ns), hold +0.5 ps SS, -9.0 ps FF
     - setup -62.6 ps (20.8 ns), hold -18.3 ps SS, -12.8 ps FF
   * - cells to SLVT / to RVT
     - 358 / 5
     - 926 / 13
   * - ECO database (after, extracted again)
     - setup -63.1 ps (2.6 ns), hold +0.5 ps SS, -6.8 ps FF
     - setup -57.9 ps (17.4 ns), hold -18.3 ps SS, -8.2 ps FF

The swap barely moves the worst paths. Their cells are SLVT already, and the
capture registers gain only the shorter setup time of the SLVT flop.

A first sign-off that failed
----------------------------

The first ``signoff run`` on the ECO databases ended in SIGNOFF FAIL in both
outlines: LVS (8 and 9 M2 shapes of the database missing from the GDS),
DRC and routing (corner spacing on M2 to M5, 1,280 on M2 alone in the full
outline). The stage had extracted parasitics on the loaded database and then
written it. The extractor had rewritten the wires, and the ECO variant's DEF
held 0.43 million lines of nets against 1.96 million in the routed one. The
stage now reads the routed database's own SPEF and extracts only after it
has written the database (bd251dc). The ECO DEF's nets then match the
routed one's line count (1,956,176), and the swap figures above did not
change. The earlier ECO stage (runs/routed_third.rst) also extracted before
it wrote its database, so its M2 markers may have had the same cause as
well as its reroute. That was not checked.

Sign-off
--------

These figures come from the second ``make -j2 signoff``, with the ECO stage
of commit bd251dc, on the same routed databases. ``signoff run`` on the ECO
databases ends in SIGNOFF OPEN in both outlines,
with 24 checks passed in each and slack, clocks, electrical and record open.
LVS, DRC and routing pass. Lock printed N/A in this clone.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - narrow
   * - setup at SS
     - -63.1 ps, 300 endpoints, 2.6 ns (was -131.5 ps, 61.6 ns)
     - -57.9 ps, 900 endpoints, 17.4 ns (was -116.8 ps, 97.4 ns)
   * - hold at SS / FF
     - met / -7.1 ps on 1 endpoint (``scan_in[6]`` to a staging word's SI)
     - -18.3 ps on 2 endpoints / -8.2 ps on 4 endpoints
   * - port register skew at SS (limit 46.9 ps)
     - 44.9 ps, met
     - 57.9 ps, 14 of 884 port registers over (``u_halo_engine.port_settled`` early)
   * - clock slew at TT (limit 60 ps)
     - 62.7 ps on 1 pin
     - 134.5 ps on 4 pins (``g_pixel_mask[1]`` leaf)
   * - signal slew at SS (limit 320 ps)
     - 295 pins, worst 724 ps
     - 330 pins, worst 688 ps
   * - power, IR drop (estimates)
     - 95.1 mW, 0.83% (VDD), 0.73% (VSS)
     - 95.1 mW, 0.83% (VDD), 0.83% (VSS)
   * - cells
     - 63,932 after synthesis, 56,984 logic cells
     - the same netlist

The full outline's worst setup paths run from the descriptor queue's bank
request through the bank arbiter to a data bank's address pins. The last
inverter drives the pin across most of the core: its input net carries 64 fF
and the inverter takes 295 ps, and the same net is the worst signal slew
miss (724 ps). The narrow outline's worst path runs from the request port's
layer register into the lookup's in-flight state. The narrow hold misses at
SS are two staging word inputs behind the bank choice register.

Own checks
----------

Scan shift passes on all eight chains of both ECO databases. The clock
report passes in the full outline and fails in the narrow one
(``u_halo_engine.port_settled`` 65.1 ps from the port registers' mean at
SS). SLVT share is 8.89% (full) and 10.10% (narrow). The pin comparison,
the floorplan check (49.9% and 54.3% at placement, 54.8% and 59.4% routed)
and the reset simulation pass.

Hand-off views
--------------

``make -j2 views views-narrow`` at commit 0dff0b4 ran the ECO stage again
and built the views of both outlines from the ECO databases: GDS, abstract
LEF, Liberty at SS, TT and FF (one OpenROAD session each), netlist, SPEF and
both SDCs.

Not run
-------

This run was not one ``make signoff`` from a clean checkout (see above).
