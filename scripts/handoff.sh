#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
results=$(realpath -m "${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/lowick_chip/base}")
signoff_out=$(realpath -m "${SIGNOFF_OUT:-build/flow/signoff_full}")
out=$(realpath -m "${HANDOFF:-build/handoff}")
work=$out/logs
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
trap 'echo "FAIL handoff: stopped at line $LINENO"' ERR
start=$(date +%s)
modes="func shift bist"

rm -rf "$work"
rm -f "$out"/lowick_chip*
mkdir -p "$work"

run() {
  local log=$work/$1.log
  shift
  if ! "$@" > "$log" 2>&1; then
    grep -E '^(FAIL|Error|\[ERROR)' "$log" || tail -5 "$log"
    echo "FAIL handoff: $* (see $log)"
    exit 1
  fi
}

# LIBERTY
# One line for each sign-off corner: its name, then the Liberty of the cells, the pads and the SRAMs.
python3 - > "$work/libraries.txt" <<'EOF'
import os
import tomllib

# The configuration takes its corners and macros from the files that it includes; entries of a table list with the
# same name are one entry.
def merge(into, config):
    for key, value in config.items():
        if isinstance(value, list) and value and all(isinstance(item, dict) and "name" in item for item in value):
            entries = into.setdefault(key, [])
            for item in value:
                same = [entry for entry in entries if entry["name"] == item["name"]]
                if same:
                    same[0].update(item)
                else:
                    entries.append(dict(item))
        else:
            into[key] = value


def load(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = {}
    for included in config.pop("include", []):
        merge(merged, load(included))
    merge(merged, config)
    return merged


config = load("signoff/lowick_chip.toml")
roles = {"slow": "slow", "typ": "typical", "fast": "fast"}
for corner in config["corner"]:
    name = corner["name"]
    cells = f"$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{name}.lib"
    srams = [macro["lib"][roles[name.split("_")[0]]] for macro in config["macro"]]
    print(name, *(os.path.expandvars(path) for path in [cells, *corner["extra_lib"], *srams]))
EOF
corners=$(awk '{print $1}' "$work/libraries.txt" | tr '\n' ' ')
slow=$(awk '$1 ~ /^slow/ {print $1}' "$work/libraries.txt")
libraries() {
  awk -v corner="$1" '$1 == corner {$1 = ""; print}' "$work/libraries.txt"
}

# INPUTS
if [ "$(echo $corners | wc -w)" -ne 3 ] || [ -z "$slow" ]; then
  echo "FAIL handoff: the sign-off configuration gives the corners '$corners'"
  exit 1
fi
inputs="$results/6_final.odb $results/lowick_chip.gds"
for corner in $corners; do
  inputs="$inputs $signoff_out/parasitics/$corner.spef $(libraries $corner)"
done
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "FAIL handoff: no $file"
    exit 1
  fi
done

# LAYOUT AND PARASITICS
cp "$results/lowick_chip.gds" "$out/lowick_chip.gds"
for corner in $corners; do
  cp "$signoff_out/parasitics/$corner.spef" "$out/lowick_chip_$corner.spef"
done

export HANDOFF=$out HANDOFF_ODB=$results/6_final.odb
openroad="openroad -exit -no_init -threads 2"

# NETLISTS AND ABSTRACT
HANDOFF_COUNTS=$work/layout_counts.txt run views $openroad scripts/handoff_views.tcl

# CONSTRAINTS
for mode in $modes; do
  HANDOFF_MODE=$mode HANDOFF_LIBS=$(libraries $slow) run sdc_$mode $openroad scripts/handoff_sdc.tcl
done

# TIMING MODELS
# Each corner is written in a session of its own, because with several corners loaded the fast model takes the slow
# clock-to-output. The board's driving cell is left out, since the model's tables already take the input slew and a
# driving cell on the clock port would be counted into every arc.
if ! grep -q '^set_driving_cell' "$out/lowick_chip_func.sdc"; then
  echo "FAIL handoff: no set_driving_cell line in the written func constraints"
  exit 1
fi
grep -v '^set_driving_cell' "$out/lowick_chip_func.sdc" > "$work/model_func.sdc"
for corner in $corners; do
  HANDOFF_CORNER=$corner HANDOFF_LIBS=$(libraries $corner) HANDOFF_MODEL_SDC=$work/model_func.sdc \
    run model_$corner $openroad scripts/handoff_model.tcl
done

views="lowick_chip.gds lowick_chip.lef lowick_chip.v lowick_chip_power.v"
for corner in $corners; do
  views="$views lowick_chip_$corner.lib lowick_chip_$corner.spef"
done
for mode in $modes; do
  views="$views lowick_chip_$mode.sdc"
done
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "FAIL handoff: $view was not written"
    exit 1
  fi
done

read_timing() {
  HANDOFF_VIEW=$1 HANDOFF_LIBS=$(libraries $2) HANDOFF_NETLIST=$out/lowick_chip.v HANDOFF_SPEF=$3 HANDOFF_SDC=$4 \
    sta -no_init -no_splash -threads 1 -exit scripts/handoff_read.tcl
}
read_layout() {
  klayout -b -r scripts/handoff_read.py -rd view="$1" -rd gds="$2" -rd lef="$3" -rd pads=flow/pads.csv
}
read_power() {
  yosys -q -p "read_verilog $1; hierarchy -top lowick_chip; tee -q -o $work/power_counts.txt select -count c:*;
    tee -q -a $work/power_counts.txt select -count w:VDD %x:1 w:VDD %d;
    tee -q -a $work/power_counts.txt select -count w:VSS %x:1 w:VSS %d"
}

# BAD INPUT FIRST
# The slow SPEF cut before the first net past its middle still parses, so only the annotation check can find the
# missing nets. The LEF cut in half must fail KLayout's reader.
spef=$out/lowick_chip_$slow.spef
middle=$(( $(wc -l < "$spef") / 2 ))
cut=$(awk -v middle=$middle 'NR > middle && /^\*D_NET/ {print NR; exit}' "$spef")
head -n $(( ${cut:-1} - 1 )) "$spef" > "$work/truncated.spef"
head -c $(( $(stat -c %s "$out/lowick_chip.lef") / 2 )) "$out/lowick_chip.lef" > "$work/truncated.lef"
read_timing truncated_spef $slow "$work/truncated.spef" "$out/lowick_chip_func.sdc" > "$work/truncated_spef.log" 2>&1 \
  || true
read_layout truncated_lef "" "$work/truncated.lef" > "$work/truncated_lef.log" 2>&1 || true
for bad in truncated_spef truncated_lef; do
  if ! grep -q "^FAIL handoff $bad:" "$work/$bad.log"; then
    echo "FAIL handoff: the read-back did not reject the $bad copy (see $work/$bad.log)"
    exit 1
  fi
  grep "^FAIL handoff $bad:" "$work/$bad.log" | cut -c1-160 | sed 's/^/expected: /'
done

# READ BACK
# The netlist is timed with each corner's SPEF and the func constraints, which also reads that corner's model. The
# shift and bist constraints are read at the slow corner.
for corner in $corners; do
  HANDOFF_MODEL=$out/lowick_chip_$corner.lib \
    run read_func_$corner read_timing "func $corner" $corner "$out/lowick_chip_$corner.spef" "$out/lowick_chip_func.sdc"
  grep '^read ' "$work/read_func_$corner.log"
done
for mode in shift bist; do
  run read_$mode read_timing "$mode $slow" $slow "$spef" "$out/lowick_chip_$mode.sdc"
  grep '^read ' "$work/read_$mode.log"
done
run read_layout read_layout layout "$out/lowick_chip.gds" "$out/lowick_chip.lef"
grep '^read ' "$work/read_layout.log"
if [ "$(grep -c '^read ' "$work"/read_*.log | awk -F: '{total += $2} END {print total}')" -ne 7 ]; then
  echo "FAIL handoff: a read-back printed no result"
  exit 1
fi

# Yosys reads the netlist with supply pins, whose cells and supply connections must be those of the layout.
run read_power read_power "$out/lowick_chip_power.v"
read -r cells vdd vss < "$work/layout_counts.txt"
power_counts=$(awk '{printf "%s ", $1}' "$work/power_counts.txt")
echo "read power netlist: $power_counts(cells, on VDD, on VSS), layout $cells $vdd $vss"
if [ "$power_counts" != "$cells $vdd $vss " ]; then
  echo "FAIL handoff: the netlist with supply pins differs from the layout"
  exit 1
fi

# TABLE
echo
printf '%-34s %9s  %s\n' view size "read back by"
for view in $views; do
  case $view in
    *.gds|*.lef) reader=KLayout ;;
    *_power.v) reader="Yosys, cells and supply connections against the layout" ;;
    *.v) reader="OpenSTA, at each corner" ;;
    *.lib) reader="OpenSTA, pins against the netlist's ports" ;;
    *.spef) reader="OpenSTA, on the netlist" ;;
    *.sdc) reader="OpenSTA, on the netlist" ;;
  esac
  size=$(numfmt --to=iec --round=nearest --suffix=B --format=%.1f "$(stat -c %s "$out/$view")")
  printf '%-34s %9s  %s\n' $view "$size" "$reader"
done
echo "handoff: $(echo $views | wc -w) views in $out, $(( $(date +%s) - start )) s"
