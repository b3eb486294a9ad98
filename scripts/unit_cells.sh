#!/bin/bash
# Logic cells of each unit, from a hierarchical synthesis of one commit's RTL (default: HEAD).
set -euo pipefail
cd "$(dirname "$0")/.."
commit=${1:-HEAD}
work=${2:-build/unit_cells}
platform=$FLOW_HOME/platforms/ihp-sg13g2
stdcell=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

rm -rf "$work"
mkdir -p "$work/src"
git archive "$commit" rtl design.json | tar -x -C "$work/src"
files=$(python3 -c "import json; print(' '.join('$work/src/' + f for f in json.load(open('$work/src/design.json'))['files']))")

# LIBRARIES
libs="read_liberty -lib $stdcell; read_liberty -lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;"
for master in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  libs="$libs read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib;"
done

# SYNTHESIS
# Hierarchy is kept so that stat counts each unit. ABC maps for area, as the flow does.
yosys -q -l "$work/yosys.log" -p "$libs read_slang $files --top lowick_chip --keep-hierarchy; hierarchy -top lowick_chip; \
  synth -top lowick_chip; dfflibmap -liberty $stdcell; abc -liberty $stdcell; opt_clean; \
  tee -o $work/stat.txt stat -liberty $stdcell"
python3 - "$work/stat.txt" "$commit" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
modules = re.split(r"\n=== ", text)
rows = []
for block in modules[1:]:
    name = block.split(" ===", 1)[0].strip()
    cells = re.search(r"^\s+(\d+)\s+(?:\S+\s+)?cells$", block, re.M) or re.search(r"Number of cells:\s+(\d+)", block)
    if cells is None:
        sys.exit(f"unit_cells: no cell count for {name}")
    rows.append((name, int(cells.group(1))))
if not rows:
    sys.exit("unit_cells: no modules in the statistics")
print(f"commit {sys.argv[2]}")
for name, count in rows:
    print(f"{name:40s} {count:8d}")
PYTHON
