#!/bin/bash
# Usage: scripts/reset_sim.sh SOURCE_ROOT OUT_DIR, where SOURCE_ROOT holds the rtl/ folder to simulate.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "$1" && pwd)
out=$2
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out/models"

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || { echo "RESET SIM FAIL: no $tool"; exit 1; }
done

# SOURCES
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=""
for file in $rtl; do
    test -f "$source_root/$file" || { echo "RESET SIM FAIL: no $source_root/$file"; exit 1; }
    files="$files $source_root/$file"
done

# Icarus does not parse the edge-sensitive paths in the specify blocks of the platform's RAM models, so the
# copies leave the blocks out. They carry no function.
for model in fakeram_256x128 fakeram7_256x32; do
    sed '/^ *specify/,/^ *endspecify/d' "$platform/$model.v" > "$out/models/$model.v"
done

# COMPILE AND RUN
iverilog -g2012 -o "$out/reset_sim.vvp" -s reset_sim "$root/scripts/reset_sim.v" $files \
    "$out"/models/*.v "$root/model/fakeram7_128x64.v" "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "RESET SIM FAIL: compile"; exit 1; }

status=0
timeout 300 vvp -n "$out/reset_sim.vvp" > "$out/reset_sim.log" 2>&1 || status=$?
grep -v '^warning: ce_in' "$out/reset_sim.log" | grep -E '^(PASS|FAIL|INFO|reset held|RESET SIM)' || true
if [ $status -ne 0 ]; then
    echo "RESET SIM FAIL: vvp ended with status $status"
    exit 1
fi

# Every output port of the top must have its own line, so that a new port cannot go unseen.
outputs=$(sed -n 's/^ *output *\(\[[^]]*\]\)\? *\([A-Za-z_0-9]*\).*/\2/p' "$source_root/rtl/tile_cache.v")
test -n "$outputs" || { echo "RESET SIM FAIL: no outputs read from the top"; exit 1; }
for port in $outputs; do
    grep -qE "^(PASS|FAIL|INFO) $port:" "$out/reset_sim.log" || { echo "RESET SIM FAIL: output $port not reported"; exit 1; }
done

grep -q '^RESET SIM PASS' "$out/reset_sim.log"
