include = ["signoff/tile_cache.limits.toml", "signoff/tile_cache_common.toml"]

[files]
synth = "build/flow/results/asap7/tile_cache/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_cache/eco/6_final.odb"
gds = "build/flow/results/asap7/tile_cache/eco/6_final.gds"

