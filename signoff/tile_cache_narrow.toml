include = ["signoff/tile_cache.limits.toml", "signoff/tile_cache_common.toml"]
name = "tile_cache_narrow"

[files]
synth = "build/flow/results/asap7/tile_cache/base/1_2_yosys.v"
odb = "build/flow_narrow/results/asap7/tile_cache/eco/6_final.odb"
gds = "build/flow_narrow/results/asap7/tile_cache/eco/6_final.gds"

