#!/bin/bash
# Usage: scripts/bridge_probe.sh SOURCE_ROOT OUT_DIR, where SOURCE_ROOT holds the rtl/ folder to simulate.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "$1" && pwd)
out=$2
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out/models"
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || { echo "BRIDGE PROBE FAIL: no $tool"; exit 1; }
done

# SOURCES
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=""
for file in $rtl; do
    test -f "$source_root/$file" || { echo "BRIDGE PROBE FAIL: no $source_root/$file"; exit 1; }
    files="$files $source_root/$file"
done

# The platform RAM models OR a write into the old word; the copies overwrite it, as in tb/Makefile.
for model in fakeram_256x128 fakeram7_256x32; do
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/$model.v" > "$out/models/$model.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$model.v" || { echo "BRIDGE PROBE FAIL: $model not patched"; exit 1; }
done

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tile_cache_tb \
    -Mdir "$out/obj" -j 4 "$root/model/tile_cache_model.sv" "$root/tb/tile_cache_tb.sv" "$root/tb/bridge_probe.sv" \
    $files "$out"/models/*.v "$root/model/fakeram7_128x64.v" "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "BRIDGE PROBE FAIL: build"; exit 1; }

# RUNS
# The reset sweeps of test=resets and test=ahb, with the held-field check bound in.
status=0
for run in "+test=resets +verilator+rand+reset+2" "+test=ahb"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    timeout 300 "$out/obj/Vtile_cache_tb" $run +period_ns=0.9375 > "$out/$name.log" 2>&1 || true
    last=$(grep -v '^- ' "$out/$name.log" | tail -1)
    if [ "$last" = "BENCH PASS" ]; then
        echo "pass $name"
    else
        echo "fail $name: $(grep -m1 'BENCH FAIL' "$out/$name.log" || echo "no verdict, last line '$last'")"
        status=1
    fi
done
if [ $status -ne 0 ]; then echo "BRIDGE PROBE FAIL"; exit 1; fi
echo "BRIDGE PROBE PASS"
