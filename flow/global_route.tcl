# LAYER ADJUSTMENT
# The platform holds back 25% of every routing layer. With it, the narrow outline kept 11 overflowing edges
# at the mouth of the east pin channel after 30 rounds, while half of all resources stayed unused. The
# router asked for 22%, and 20% leaves a round of margin.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
