#!/bin/bash
# Usage: scripts/check_sources.sh SOURCE_ROOT OUT_DIR, where SOURCE_ROOT holds design.json and the rtl/ folder.
set -euo pipefail

source_root=$(cd "$1" && pwd)
out=$2
mkdir -p "$out"
for tool in yosys python3; do
    command -v $tool > /dev/null || { echo "SOURCES FAIL: no $tool"; exit 1; }
done

# FILE LIST AGAINST THE TREE
listed=$(cd "$source_root" && python3 -c 'import json; print("\n".join(sorted(json.load(open("design.json"))["files"])))')
test -n "$listed" || { echo "SOURCES FAIL: no files in design.json"; exit 1; }
present=$(cd "$source_root" && ls rtl/*.v | sort)
status=0
for file in $(comm -23 <(echo "$present") <(echo "$listed")); do echo "SOURCES FAIL: $file is not in design.json"; status=1; done
for file in $(comm -13 <(echo "$present") <(echo "$listed")); do echo "SOURCES FAIL: $file is listed but missing"; status=1; done
top=$(cd "$source_root" && python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# MODULES UNDER THE TOP
# The platform's cells and SRAM models stay outside, so hierarchy leaves them as empty boxes. Every module
# that the list defines must be kept under the top.
files=$(for file in $listed; do echo "$source_root/$file"; done)
yosys -q -l "$out/hierarchy.log" -p "read_verilog -sv $(echo $files); hierarchy -top $top; tee -o $out/kept.txt ls" \
    > /dev/null 2>&1 || { tail -5 "$out/hierarchy.log"; echo "SOURCES FAIL: yosys"; exit 1; }
defined=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z_0-9]*\).*/\1/p' $files | sort -u)
test -n "$defined" || { echo "SOURCES FAIL: no module read from the file list"; exit 1; }
# A parameterized module is kept as $paramod\NAME\PARAMETER=... or $paramod$HASH\NAME.
kept=$(python3 - "$out/kept.txt" <<'PYTHON'
import sys
names = set()
for line in open(sys.argv[1]):
    line = line.strip()
    if not line or line.endswith(':') or line.startswith('-'):
        continue
    name = line.lstrip('\\')
    if name.startswith('$paramod'):
        parts = [part for part in name.split('\\')[1:] if '=' not in part]
        name = parts[0] if parts else ''
    if name:
        names.add(name)
print('\n'.join(sorted(names)))
PYTHON
)
grep -qx "$top" <<< "$kept" || { echo "SOURCES FAIL: the top $top is not in yosys's module list"; exit 1; }
for module in $(comm -23 <(echo "$defined") <(echo "$kept")); do
    echo "SOURCES FAIL: module $module is not instantiated under $top"
    status=1
done
count=$(echo "$defined" | wc -l)
if [ $status -eq 0 ]; then echo "SOURCES PASS: $(echo "$listed" | wc -l) files, $count modules, every one under $top"; fi
exit $status
