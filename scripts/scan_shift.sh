#!/bin/bash
# Usage: scripts/scan_shift.sh DATABASE OUT_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
out=$2
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$out/models"
rm -f "$out/chains.txt" "$out/netlist.v" "$out/scan_sim.log"

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool"
done
test -f "$database" || fail "no database $database"

# TRACE AND NETLIST
start=$(date +%s)
SCAN_DB=$database SCAN_OUT=$out timeout 600 openroad -exit -no_init -threads 1 "$root/scripts/scan_trace.tcl" \
    > "$out/trace.log" 2>&1 || { tail -5 "$out/trace.log"; fail "openroad ended with an error"; }
grep -E '^(Scan trace|SCAN FAIL)' "$out/trace.log"
test "$(wc -l < "$out/chains.txt")" -eq 8 || fail "the trace gave no line for every chain"
test -s "$out/netlist.v" || fail "no netlist written"
echo "trace and netlist: $(($(date +%s) - start)) s"

# Only the RVT models come with the platform. The VT variants share their function, so the netlist is
# mapped onto them.
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$out/netlist.v" > "$out/netlist_rvt.v"

# Icarus does not parse the edge-sensitive paths in the specify blocks of the platform's RAM models, so the
# copies leave the blocks out. They carry no function.
for model in fakeram_256x128 fakeram7_256x32; do
    sed '/^ *specify/,/^ *endspecify/d' "$platform/$model.v" > "$out/models/$model.v"
done

# The sequential models compute the conditions of their timing checks with extra gates at every input
# change. Icarus skips the checks, so the copy leaves those gates out, which saves about a quarter of the
# run. Each flop output is given 10 ps, so that a flop behind more clock buffers than the flop before it
# still takes the old bit in a run without delays.
awk '/Additional timing gates/ { skip = 1 } /^[ \t]*specify/ { skip = 0 } !skip' \
    "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    | sed 's/^\([ \t]*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' > "$out/models/sequential.v"
grep -q 'buf #0.01 (QN, ' "$out/models/sequential.v" || fail "no flop output delay in the sequential models"

# COMPILE AND SHIFT
start=$(date +%s)
timeout 600 iverilog -g2012 -o "$out/scan_sim.vvp" -s scan_sim "$root/scripts/scan_sim.v" "$out/netlist_rvt.v" \
    "$out"/models/*.v "$root/model/fakeram7_128x64.v" \
    "$platform"/stdcell/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v \
    > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; fail "compile"; }
echo "compile: $(($(date +%s) - start)) s"

start=$(date +%s)
timeout 1800 vvp -n "$out/scan_sim.vvp" +chains="$out/chains.txt" > "$out/scan_sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SIMULATION|[0-9]+ shift cycles)' "$out/scan_sim.log"
echo "shift simulation: $(($(date +%s) - start)) s"
test $status -eq 0 || fail "vvp ended with status $status"

# VERDICT
grep -q '^SIMULATION PASS' "$out/scan_sim.log" || fail "simulation"
! grep -q '^SCAN FAIL' "$out/trace.log" || fail "trace"
echo "SCAN SHIFT PASS"
