#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
release=${FLOW_WORK:-build/flow}
work=${ECO_WORK:-build/eco1}
threads=${THREADS:-8}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
release_results=$release/results/ihp-sg13g2/lowick_chip/base
results=$work/flow/results/ihp-sg13g2/lowick_chip/eco1
start=${ECO1_START:-$release_results/6_final.odb}
synth_netlist=$work/synth/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v
netlist=$work/synth/results/ihp-sg13g2/lowick_chip/base/1_2_yosys_flat.v
mkdir -p "$work" "$results"
times=$work/stage_times.txt

# ECO1_FROM names the first stage to run; the stages before it keep their results from an earlier run. ECO1_TO names
# the last one (synthesis needs only the patched copy, so it can run while the release is still being laid out).
stages=(synth patch place route repair timing finish check)
from=${ECO1_FROM:-synth}
to=${ECO1_TO:-check}
for stage in "$from" "$to"; do
  if [[ ! " ${stages[*]} " =~ " $stage " ]]; then
    echo "eco1: ECO1_FROM or ECO1_TO=$stage is not one of ${stages[*]}" >&2
    exit 1
  fi
done
[ "$from" = synth ] && : > "$times"

run_stage() {
  local name=$1
  shift
  local start_time=$(date +%s)
  echo "== $name: $*"
  "$@" > "$work/eco1_$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start_time ))
  printf "%-16s %6d s  %s\n" "$name" "$seconds" "$([ $status -eq 0 ] && echo pass || echo FAIL)" | tee -a "$times"
  if [ $status -ne 0 ]; then
    echo "eco1: stopped at $name, see $work/eco1_$name.log"
    tail -20 "$work/eco1_$name.log"
    exit 1
  fi
}

orfs() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/$work/flow" FLOW_VARIANT=eco1 NUM_CORES="$threads" "$@"
}

# A step's result is removed first, so that a step which fails to write it cannot pass on an old one.
expect() {
  local file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "eco1: $file was not written" >&2
      return 1
    fi
  done
}

# STAGES
# Synthesis keeps the pair's lead compare (remap_lead) as a module of its own, so that the compare takes the read
# multiplexer's outputs and the patch step finds them in the release. The patch step reads a flat netlist, so the
# module is flattened into the top afterwards; yosys only inlines it and maps nothing.
synth_stage() {
  rm -f "$synth_netlist" "$netlist"
  make --no-print-directory ECO_WORK="$work" THREADS="$threads" eco1-synth && expect "$synth_netlist" &&
    yosys -q -l "$work/eco1_flatten.log" -p "read_verilog $synth_netlist; hierarchy -top lowick_chip; \
      setattr -mod -unset keep_hierarchy; flatten; hierarchy -top lowick_chip; write_verilog -noattr -nohex -nodec $netlist" &&
    expect "$netlist" &&
    if grep -q '^module' <(grep -v '^module lowick_chip(' "$netlist"); then
      echo "eco1: $netlist holds more than the top module" >&2
      false
    fi
}

patch_stage() {
  for file in "$start" "$release_results/1_2_yosys.v" "${start%.odb}.sdc"; do
    expect "$file" || return 1
  done
  rm -f "$results"/eco1_* "$results"/5_route.odb "$results"/6_*
  cp "${start%.odb}.sdc" "$results/5_route.sdc"
  ECO1_START=$start ECO1_RELEASE_NETLIST=$release_results/1_2_yosys.v ECO1_NETLIST=$netlist \
    ECO1_ANTENNA_PINS=$PWD/eco/antenna_pins.txt \
    orfs run RUN_SCRIPT="$PWD/flow/eco1_patch.py" RUN_LOG_NAME_STEM=eco1_1_patch &&
    expect "$results/eco1_1_patch.odb" "$results/eco1_patch_cells.txt" "$results/eco1_patch_nets.txt"
}

place_stage() {
  rm -f "$results/eco1_2_place.odb" runs/eco1_placed.png
  orfs run RUN_SCRIPT="$PWD/flow/eco1_place.tcl" RUN_LOG_NAME_STEM=eco1_2_place &&
    expect "$results/eco1_2_place.odb" &&
    openroad -python -exit -no_init flow/eco1_snapshot.py "$results/eco1_2_place.odb" \
      "$results/eco1_patch_cells.txt" runs/eco1_placed.png &&
    expect runs/eco1_placed.png
}

# Two sessions (flow/eco1_route.tcl): the changed nets routed with every other net fixed, then the router's own route
# of what that left.
route_stage() {
  rm -f "$results/eco1_3_fixed.odb" "$results/eco1_3_route.odb"
  ECO1_ROUTE_PART=fixed orfs run RUN_SCRIPT="$PWD/flow/eco1_route.tcl" RUN_LOG_NAME_STEM=eco1_3_fixed &&
    expect "$results/eco1_3_fixed.odb" &&
    ECO1_ROUTE_PART=rest orfs run RUN_SCRIPT="$PWD/flow/eco1_route.tcl" RUN_LOG_NAME_STEM=eco1_3_route &&
    expect "$results/eco1_3_route.odb"
}

# The release's own repair on extracted wires, run on the routed patch as on the release's routed database, with the
# release's cells held in setup repair (ECO_HOLD_CELLS names the patch's new cells, which repair may change).
repair_stage() {
  rm -f "$results/5_route.odb"
  cp "$results/eco1_3_route.odb" "$results/5_route.odb"
  touch -d '1 minute ago' "$results/5_route.odb"
  expect "$results/eco1_patch_cells.txt" &&
  ECO_HOLD_CELLS="$PWD/$results/eco1_patch_cells.txt" orfs run RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco &&
    [ "$results/5_route.odb" -nt "$results/eco1_3_route.odb" ] &&
    cp "$results/5_route.odb" "$results/eco1_4_repair.odb"
}

# Buffers beside the slow drivers that the repair step's last extraction still shows (flow/eco1_timing.tcl).
timing_stage() {
  rm -f "$results/5_route.odb" "$results/eco1_5_timing.odb"
  orfs run RUN_SCRIPT="$PWD/flow/eco1_timing.tcl" RUN_LOG_NAME_STEM=eco1_5_timing &&
    expect "$results/5_route.odb" &&
    cp "$results/5_route.odb" "$results/eco1_5_timing.odb"
}

finish_stage() {
  rm -f "$results"/6_* "$results/lowick_chip.gds"
  cp "$results/5_route.odb" "$results/6_1_fill.odb"
  cp "$results/5_route.sdc" "$results/6_1_fill.sdc"
  orfs do-6_report do-6_final.sdc do-gds &&
    expect "$results/6_final.odb" "$results/6_final.gds" &&
    make --no-print-directory ECO_WORK="$work" THREADS="$threads" eco1-gds &&
    expect "$results/lowick_chip.gds"
}

# The project's floorplan check on the final database, every item as for the release; the new flops are on the scan
# chains, so the scan item follows them too.
check_stage() {
  make --no-print-directory ECO_WORK="$work" THREADS="$threads" eco1-check-floorplan
}

running=0
for stage in "${stages[@]}"; do
  [ "$stage" = "$from" ] && running=1
  if [ $running -eq 0 ]; then
    echo "== $stage: kept from an earlier run (ECO1_FROM=$from)"
    continue
  fi
  run_stage "$stage" "${stage}_stage"
  if [ "$stage" = "$to" ]; then
    echo "== stages after $stage not run (ECO1_TO=$to)"
    break
  fi
done

echo "stage times in $times"
cat "$times"
