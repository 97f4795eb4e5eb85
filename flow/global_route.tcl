# LAYER ADJUSTMENT
# The platform holds back 25% of every routing layer. With it, the narrow outline kept 11 overflowing edges
# at the mouth of the east pin channel after 30 rounds, while half of all resources stayed unused. The
# router asked for 22%, and 20% leaves a round of margin.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# SCAN FLOP SIZES
# The stage applies DONT_USE_CELLS again after this hook, before its repair, so the list is narrowed here as
# well as the cells' flags. Synthesis keeps the full list and maps no flop to a scan cell.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
set ::env(DONT_USE_CELLS) [string map {{SDF*} {SDFL* SDFHx1_*}} $::env(DONT_USE_CELLS)]
if {[lsearch -exact $::env(DONT_USE_CELLS) {SDFL*}] < 0} { error "global_route: no SDF entry in DONT_USE_CELLS" }
