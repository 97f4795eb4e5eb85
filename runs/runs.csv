run,netlist,outline,stage,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow_pct,drc,placed_area_um2,note
standin_floorplan_constraints,stand-in,full,2_2 macro placement (stopped),,,,,,,constraints lost at the scan swap; MPL-0041
standin_placed_supply,stand-in,full,3_3 global placement,,,,,,,12470 supply pins unconnected
standin_placement,stand-in,full,3_3 global placement,-319.0,-148.3,-7.5,4.9,,9645.6,stand-in figures only
standin_placement,stand-in,full,3_5 detailed placement,-192.9,-61.7,-7.1,,,,stand-in figures only
standin_placement,stand-in,narrow,3_3 global placement,-265.4,-113.5,-6.9,5.7,,9497.6,stand-in figures only
first_placement,RTL WINDOWS=8,full,3_3 global placement,-160.3,-72.2,-6.7,7.4,,11355.0,ideal clocks; 67945 cells after synthesis
first_placement,RTL WINDOWS=8,narrow,3_3 global placement,-192.0,-112.1,-6.9,7.6,,11335.0,ideal clocks; same netlist
placement_windows4,RTL WINDOWS=4,full,3_3 global placement,-225.9,-187.9,-6.6,,,9372.0,commit c757b71 RTL; ideal clocks; 63420 cells after synthesis
placement_windows4,RTL WINDOWS=4,narrow,3_3 global placement,-218.6,-123.7,-6.9,,,9372.0,same netlist
placement_registered_reads,RTL d761a73,full,3_3 global placement,-46.5,-0.37,-9.8,,,,4 threads; ideal clocks; 61847 cells after synthesis (4-thread synthesis)
placement_registered_reads,RTL d761a73,full,3_3 global placement,-54.1,-0.22,-9.8,,,9397.6,6 threads; ideal clocks; 61952 cells after synthesis
placement_registered_reads,RTL d761a73,narrow,3_3 global placement,-61.6,-6.90,-10.4,,,9397.6,6 threads; same netlist
clock_tree,RTL d761a73,full,4_1 clock tree (chains by place),-11.2,,0.4,,,,13298 hold buffers; propagated clocks; placement parasitics
clock_tree,RTL d761a73,full,4_1 clock tree (chains by leaf),-19.5,,-1.3,,,,2281 hold buffers; HB delay cells; hold margin 5 ps
clock_tree,RTL d761a73,narrow,4_1 clock tree (chains by leaf),-28.6,,3.4,,,,114 hold buffers
clock_tree,RTL d761a73,narrow,5_1 global route (adjustment 25%),,,,11 edges,,,GRT-0116 after 30 rounds
routed,RTL d761a73,narrow,6 final (signoff run),-110.7,,-121.3,0,2,10202.2,first complete sign-off run; SIGNOFF FAIL; DRC and LVS pass; equiv fails after the clock tree stage
routed,RTL d761a73,full,6 final (signoff run),-473.5,,-458.5,0,2,10084.7,no repair after global route; SIGNOFF FAIL; DRC and LVS pass
routed_second,RTL 55619d6,full,5_1 global route repair,-72.2,,-111.9,0,,,gate clones; repair after global route; GRT parasitics
routed_second,RTL 55619d6,narrow,5_1 global route repair,-67.6,,-63.0,0,,,gate clones; repair after global route; GRT parasitics
routed_second,RTL 55619d6,full,6 final (signoff run),-120.1,,-166.0,0,2,10469,SIGNOFF FAIL; equiv rtl power ir pass; 92.9 mW; IR 0.80%
routed_second,RTL 55619d6,narrow,6 final (signoff run),-111.3,,-60.2,0,2,10355,SIGNOFF FAIL; equiv rtl power ir pass; 92.7 mW; IR 0.80%
routed_third,RTL acf47b6,full,5_1 global route repair,-98.9,,-46.0,0,,,enabled entry registers; clock wires estimated on M3; GRT parasitics
routed_third,RTL acf47b6,narrow,5_1 global route repair,-66.5,,5.0,0,,,enabled entry registers; clock wires estimated on M3; GRT parasitics
routed_third,RTL acf47b6,full,6_0 ECO (own extraction),-315.1,,-3.9,0,,,ECO made setup worse; new nets without parasitics; M2 markers after reroute; not signed
routed_third,RTL acf47b6,narrow,6_0 ECO (own extraction),-137.6,,-7.1,0,,,ECO made setup worse; not signed
routed_third,RTL acf47b6,full,6 final (signoff run),-144.8,-135.9,-41.5,0,0,10658,SIGNOFF OPEN; routing drc lvs crossings gatesim pass; 94.4 mW; IR 0.86%
routed_third,RTL acf47b6,narrow,6 final (signoff run),-111.6,-87.9,-22.8,0,0,10532,SIGNOFF OPEN; routing drc lvs crossings gatesim pass; 94.2 mW; IR 0.83%
routed_fourth,RTL 276dacc,full,5_1 global route (after repair),-65.6,,5.1,0,,,clock gate clones split to 45 um; clock nets repaired at 45 um
routed_fourth,RTL 276dacc,full,6 final (signoff run),-131.5,-61.6,-8.0,0,0,10532,SIGNOFF OPEN; port skew 39.7 ps met; removal met; clock slew 97.0 ps; 95.2 mW; IR 0.83%
routed_fourth,RTL 276dacc,narrow,5_1 global route (after repair),-109.9,,5.0,0,,,tree stage legalized again with a 100 x 60 um reach (f482ef6)
routed_fourth,RTL 276dacc,narrow,6 final (signoff run),-135.1,-135.6,-5.3,0,0,10472,SIGNOFF OPEN; port skew 44.4 ps met; removal met; clock slew 65.2 ps; 95.0 mW; IR 0.83%
routed_fifth,RTL 276dacc,full,5_1 global route (after repair),-65.6,,,0,,,one make signoff from a clean clone of 008600c
routed_fifth,RTL 276dacc,full,6 final (signoff run),-131.5,-61.6,-8.0,0,0,10532,SIGNOFF OPEN; lock pass; same figures as routed_fourth
routed_fifth,RTL 276dacc,narrow,5_1 global route (after repair),-95.0,,,0,,,tree stage legalized in one pass with the longer reach
routed_fifth,RTL 276dacc,narrow,6 final (signoff run),-116.8,-97.4,-8.2,0,0,10509,SIGNOFF OPEN; port skew 91.2 ps (segments[11]); clock slew met 50.0 ps; own clock report fails
routed_sixth,RTL 59813a9,full,5_1 global route (after repair),0.6,,5.0,0,,,word enables off the late checks; scan flops may size up
routed_sixth,RTL 59813a9,full,6 eco (signoff run),-63.1,-2.6,-7.1,0,0,10500,SIGNOFF OPEN; VT-swap ECO (358 cells to SLVT); port skew 44.9 ps met; clock slew 62.7 ps
routed_sixth,RTL 59813a9,narrow,5_1 global route (after repair),-23.2,,5.0,0,,,tree stage legalized in one pass
routed_sixth,RTL 59813a9,narrow,6 eco (signoff run),-57.9,-17.4,-18.3,0,0,10396,SIGNOFF OPEN; port skew 57.9 ps; clock slew 134.5 ps; own clock report fails
eco_repair,RTL 59813a9,full,6 eco trial (sixth run's database; repair then full reroute after DRT-1231),-70.0,-0.7,3.1,,1003,,repair_design 165 buffers; full reroute in the same session left 1003 markers; not signed off
eco_repair,RTL 59813a9,narrow,6 eco trial (sixth run's database),,,,,,,repair reached -36.6 ps (estimate); detailed route stopped on DRT-1231
routed_seventh,RTL 59813a9,full,5_1 global route (after repair),-14.4,-0.09,7.0,0,,,calibrated wire RC; margins 12 ps setup 7 ps hold
routed_seventh,RTL 59813a9,full,6 routed (flow extraction),-32.1,-0.5,-3.5,0,0,,make signoff at 6a99635 stopped by hand at the ECO stage
routed_seventh,RTL 59813a9,narrow,5_1 global route (after repair),-96.6,-4.16,7.0,0,,,calibrated wire RC; stalled on the row sequencer's first row
routed_seventh,RTL 59813a9,narrow,6 routed (flow extraction),-106.4,-5.1,-9.7,0,0,,make signoff at 6a99635 stopped by hand at the ECO stage
eco_repair,RTL 59813a9,full,6 eco trial (seventh run's database; repair then full route incl. clock),-96.6,-5.7,-238.1,,0,,route clean but the clock tree was routed again; not signed off
eco_repair,RTL 59813a9,narrow,6 eco trial (seventh run's database; repair then full route incl. clock),-113.8,-10.2,-85.1,,0,,route clean but the clock tree was routed again; not signed off
eco_repair,RTL 59813a9,full,6 eco trial (seventh run's database; repair then route of the signal nets with clock wires kept),-55.1,-10.0,-15.7,,0,,flow extraction; -24.0 ps after the VT swaps alone; repair taken out of the ECO stage (4ac1651)
eco_repair,RTL 59813a9,narrow,6 eco trial (seventh run's database; repair then route of the signal nets with clock wires kept),-98.2,-4.6,5.0,,,,repair on extraction and estimates; route ended by the kernel for memory
sram_clock_skew,RTL 59813a9,full,5_1 global route (after repair),12.0,0,7.0,0,,,seventh run's placement; SRAMs clocked earlier where reads lack slack (c5f723b); 4 threads
sram_clock_skew,RTL 59813a9,narrow,5_1 global route (after repair),13.1,0,-4.0,0,,,seventh run's placement; header banks 91 ps earlier (c5f723b); 4 threads
routed_eighth,RTL 59813a9,full,5_1 global route (after repair),12.0,0,7.0,0,,,make signoff from a clean clone of c5f723b
routed_eighth,RTL 59813a9,full,6 eco (signoff run),-31.8,-0.29,-7.3,0,0,10592,SIGNOFF OPEN; slack clocks electrical open; 112 slew pins; clock slew 136.2 ps; port skew 87.3 ps; 95.4 mW; IR 0.83%
routed_eighth,RTL 59813a9,narrow,5_1 global route (after repair),13.1,0,-4.0,0,,,same run and netlist
routed_eighth,RTL 59813a9,narrow,6 eco (signoff run),-39.7,-0.24,0.2,0,0,10553,SIGNOFF OPEN; slack clocks electrical open; hold met; 69 slew pins; clock slew 143.4 ps; port skew 53.3 ps; frozen pass
release_1_0,RTL 59813a9,full,signoff run --release (eighth run's databases),-31.8,-0.29,-7.3,0,0,10592,SIGNOFF FAIL; slack clocks electrical; lock and record pass; tag v1.0 at 6cee85b
release_1_0,RTL 59813a9,narrow,signoff run --release (eighth run's databases),-39.7,-0.24,0.2,0,0,10553,SIGNOFF FAIL; slack clocks electrical; lock record and frozen pass
ninth_trial,RTL 59813a9,full,5_1 global route (after the late slew and timing repair),12.4,,7.0,0,,,trial of fc6f3aa 6ab11c8 77cede6; 16 slew pins on the estimates (34 before the late repair)
ninth_trial,RTL 59813a9,narrow,5_1 global route (after the late slew and timing repair),10.8,,7.0,0,,,trial of fc6f3aa 6ab11c8 77cede6; 5 slew pins on the estimates (23 before); 2 legalizations retried
ninth_eco_trial,RTL 59813a9,full,6 eco on the eighth run's routed database (flow extraction),-14.1,0.0,0.6,0,,,207c709 clock gate swaps: 18 to SLVT and 1 to LVT; was -31.8
ninth_eco_trial,RTL 59813a9,narrow,6 eco on the eighth run's routed database (flow extraction),-19.5,-0.1,0.1,0,,,207c709 clock gate swaps: 9 to SLVT; was -39.7
routed_ninth,RTL 59813a9,full,5_1 global route (after the late repair),12.4,,7.0,0,,,make signoff of 207c709; 34 -> 16 slew pins on the estimates
routed_ninth,RTL 59813a9,full,6 eco (signoff run),-23.1,-0.087,0.17,0,0,10667,SIGNOFF OPEN; slack clocks electrical open; hold met; 35 slew pins; clock slew 60.45 ps on 1 pin; port skew 24.6 ps met; capacitance met
routed_ninth,RTL 59813a9,narrow,5_1 global route (after the late repair),9.6,,6.1,0,,,same run and netlist; 4 -> 27 slew pins on the estimates; 3 legalizations retried
routed_ninth,RTL 59813a9,narrow,6 eco (signoff run),-15.6,-0.035,0.35,0,0,10506,SIGNOFF FAIL only on the stale clocks pending row; slack electrical open; clocks met; hold met; 45 slew pins; frozen pass
release_1_1,RTL 59813a9,full,signoff run --release (ninth run's databases),-23.1,-0.087,0.17,0,0,10667,SIGNOFF FAIL; slack clocks electrical; lock and record pass; tag v1.1 at 6b83833; a first start beside make views-narrow was ended by the kernel for memory
release_1_1,RTL 59813a9,narrow,signoff run --release (ninth run's databases),-15.6,-0.035,0.35,0,0,10506,SIGNOFF FAIL; slack electrical; clocks pass; lock record and frozen pass
ninth_slew2_trial,RTL 59813a9,full,5_1 global route (second late slew repair),12.4,,7.0,0,,,trial from the ninth run's 4_cts.odb; slew pins on the estimates 34 -> 16 -> 1
ninth_slew2_trial,RTL 59813a9,narrow,5_1 global route (second late slew repair),12.4,,7.1,0,,,trial from the ninth run's 4_cts.odb; slew pins on the estimates 7 -> 9 -> 0; legalizations retried
eco_routed,RTL 59813a9,full,6_0 ECO routed repair (trial 1: global route of every net),,,,0,,,ninth run's routed database; 58 cells 120 nets; router stopped on DRT-0206 (two untouched nets)
eco_routed,RTL 59813a9,narrow,6_0 ECO routed repair (trial 1),5.9,0.0,1.3,0,0,,ninth run's routed database; own extraction; 4 slew pins; 45 before
eco_routed,RTL 59813a9,full,6_0 ECO routed repair (trial 3: neighbours within 1 um routed),4.8,0.0,0.6,0,0,,own extraction; 3 slew pins (one net); clock pin 58.33 ps at TT
eco_routed,RTL 59813a9,narrow,6_0 ECO routed repair (trial 3: neighbours within 1 and 3 um),-6.3,0.0,-2.8,0,0,,stopped on DRT-1231 at 1 um; 3694 nets routed in all
eco_routed,RTL 59813a9,full,6_0 ECO routed repair (trial 4: changed nets; second route after DRT-0206),-6.9,0.0,5.0,0,0,,own extraction; 0 slew pins; a new net of the setup repair read 27 ps of wire
eco_routed,RTL 59813a9,full,6_0 ECO touch-up on trial 4 (VT swaps walked from the path start),0.0,0.0,5.0,0,0,,5 cells to SLVT; no endpoint under 0 ps
routed_tenth,RTL 59813a9,full,5_1 global route (after the late repairs),12.0,,7.0,0,,,SRAM clock bound; 2 slew pins on the estimates
routed_tenth,RTL 59813a9,narrow,5_1 global route (after the late repairs),12.2,,7.0,0,,,0 slew pins on the estimates
routed_tenth,RTL 59813a9,full,6 final (signoff run),4.42,0.0,0.95,0,2,,SIGNOFF FAIL; drc routing fail (2 M4 markers); electrical 14 pins; clocks 60.83 ps; ECO at 069df08 with routed repair off
routed_tenth,RTL 59813a9,narrow,6 final (signoff run),2.08,0.0,0.31,0,0,,SIGNOFF OPEN; electrical 7 pins; ECO at 069df08 with routed repair off
trial_eco_guides,RTL 59813a9,full,6_0 ECO stage (own extraction),4.0,0.0,3.4,0,0,,ECO of ad2fe83 on the tenth run's databases; every net routed from kept guides 39965 -> 0 markers; the M4 patch against VDD repeated
routed_eleventh,RTL 59813a9,full,6 final (signoff run),3.96,0.0,3.77,0,0,,run at d06a275 SIGNOFF FAIL on stale open-item rows only; checks again at 139de82: see runs/routed_eleventh.rst
routed_eleventh,RTL 59813a9,narrow,6 final (signoff run),4.16,0.0,3.58,0,0,,run at d06a275 SIGNOFF FAIL on a stale open-item row only; checks again at 139de82: see runs/routed_eleventh.rst
routed_twelfth,RTL 59813a9,full,6 final (signoff run),3.96,0.0,3.77,0,0,10703,make signoff of 18d092c SIGNOFF PASS; equal to the eleventh run; see runs/routed_twelfth.rst
routed_twelfth,RTL 59813a9,narrow,6 final (signoff run),3.92,0.0,4.44,0,0,10510,same run SIGNOFF PASS; diverged from the eleventh run at the tree stage's legalization; see runs/routed_twelfth.rst
routed_thirteenth,RTL 59813a9,full,6 final (signoff run),3.96,0.0,3.77,0,0,10703,make signoff of db7583d SIGNOFF PASS; equal to the twelfth run; see runs/routed_thirteenth.rst
routed_thirteenth,RTL 59813a9,narrow,6 final (signoff run),7.64,0.0,4.03,0,0,10515,same run SIGNOFF PASS; no failed legalization; tree and global-route stages equal in three runs; see runs/routed_thirteenth.rst and runs/narrow_repeat.rst
routed_fourteenth,RTL 59813a9,full,5_1 global route (stopped),12.1,0.0,0.1,0,,,make signoff of b6c613e with 44 spare groups; global-route estimates; port register skew 40.1 ps; see runs/routed_fourteenth.rst
routed_fourteenth,RTL 59813a9,narrow,5_1 global route (stopped),12.0,0.0,7.0,0,,,same run with 39 spare groups; port register skew 49.5 ps over the 46.9 ps limit on chain ends; stopped in detailed routing; see runs/routed_fourteenth.rst
routed_fifteenth,RTL 59813a9,narrow,5_1 global route (stopped),,,,0,,,make signoff of 7832316; chain ends moved (7) then EST-0104 at the next repair; see runs/routed_fifteenth.rst
routed_sixteenth,RTL 59813a9,full,6 final (signoff run),2.48,0.0,-4.30,0,0,10807.6,make signoff of 3575a79 with 44 spare groups; SIGNOFF FAIL on hold (one scan_in path) and slew (9 pins at SS); see runs/routed_sixteenth.rst
routed_sixteenth,RTL 59813a9,narrow,6 final (signoff run),2.05,0.0,2.73,0,0,10606.4,same run with 39 spare groups; SIGNOFF FAIL on slew (13 pins at FF); see runs/routed_sixteenth.rst
routed_seventeenth_a,RTL e25708d,full,6 final (signoff run),7.83,0.0,5.97,0,0,10748.0,make signoff of cb81c5d moved to 2864d43 at floorplan; ECO slew margin 10%; crossings failed (clear_wait not listed) and two stale pending rows; released after d797ffc's configuration (part B's checks); see runs/routed_seventeenth.rst
routed_seventeenth_a,RTL e25708d,narrow,6 final (signoff run),7.63,0.0,5.68,0,0,10572.8,same run; 39 slew pins over on net10616 after the ECO stage's new route; see runs/routed_seventeenth.rst
routed_seventeenth_b,RTL e25708d,narrow,6 final (signoff run),2.03,0.0,5.77,0,0,10586.8,ECO stage again at d797ffc and f586af7 with a 25% slew margin; SIGNOFF PASS at 97ea960; see runs/routed_seventeenth.rst
routed_seventeenth_b,RTL e25708d,full,6 ECO extraction (not signed off),5.8,0.0,3.0,0,,,ECO stage again at d797ffc with a 25% slew margin; 5 scan enable pins over the slew limit after the touch-up; not used; see runs/routed_seventeenth.rst
tree_wire_30,RTL e25708d,full,4_1 clock tree (stopped in global route),-7.14,,6.67,,,,repair_clock_nets -max_wire_length 30 in clock_repair.tcl (trial); register mean 589.6 ps and bank 5's clock pin 690.5 ps; see runs/routed_seventeenth.rst
tree_wire_20,RTL e25708d,full,4_1 clock tree (stopped in global route),-183.92,,-183.09,,,,repair_clock_nets -max_wire_length 20 in clock_repair.tcl (trial); register mean 692.2 ps and bank 5's clock pin 906.6 ps; see runs/routed_seventeenth.rst
tree_late_bound,RTL e25708d,full and narrow,4_1 clock tree (stopped in global route),,,,,,,late bound of 25 ps on SRAM clock pins at each pass's check (trial); tree stage the same line for line as the seventeenth run in both outlines; see runs/routed_seventeenth.rst
tree_late_pass,RTL e25708d,full and narrow,4_1 clock tree (stopped in global route),,,,,,,third pass pulling back SRAM clock pins over 25 ps late (trial); bank 5 8.7 ps earlier and banks 6 and 7 14.3 ps later; narrow unchanged; see runs/routed_seventeenth.rst
eco_sram_clock_first,RTL e25708d,full,6_0 ECO stage (stopped),,,,,,,first form of the SRAM clock check (trial); repair_design stopped on EST-0104 after the move on the database; see runs/routed_seventeenth.rst
routed_seventeenth_c,RTL e25708d,full,6 final (signoff run),10.68,0.0,5.13,0,0,10747.6,ECO stage again at 5218e10 with the SRAM clock check; bank 5's buffer fed one tree level up (+77.4 to +53.9 ps); SIGNOFF PASS and every own check; see runs/routed_seventeenth.rst
routed_seventeenth_c,RTL e25708d,narrow,6 final (signoff run),2.03,0.0,5.77,0,0,10586.8,same run; no SRAM pin moved and the ECO database is byte for byte part B's; signoff run again alone after the kernel ended it for memory; see runs/routed_seventeenth.rst
