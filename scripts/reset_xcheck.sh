#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/lowick_chip/base/1_2_yosys.v}
work=build/reset_xcheck
mkdir -p $work

if [ ! -f "$netlist" ]; then
  echo "FAIL reset_xcheck: no netlist at $netlist"
  exit 1
fi

# CELL MODELS
# Icarus cannot read the kit's specify blocks, whose $setuphold drives the delayed_ nets, so a run-time copy
# without them uses the pins directly.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_.*;/d' -e 's/delayed_//g' $cells/sg13g2_stdcell.v > $work/stdcell.v
sed -e '/^\s*specify/,/^\s*endspecify/d' $pads/sg13g2_io.v > $work/io.v

iverilog -g2012 -gno-assertions -gno-specify -o $work/reset_xcheck.vvp -s reset_xcheck_tb \
  "$netlist" $work/stdcell.v $cells/sg13g2_udp.v $work/io.v \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/reset_xcheck_tb.sv

# BAD INPUT FIRST
# Without a reset the outputs must read unknown, or the check could not see a fault.
bad=$(vvp -n $work/reset_xcheck.vvp +no_reset | grep -E '^(PASS|FAIL)' || true)
echo "without reset: $bad"
case "$bad" in
  FAIL*) ;;
  *) echo "FAIL reset_xcheck: the check did not see the unreset outputs"; exit 1 ;;
esac

good=$(vvp -n $work/reset_xcheck.vvp | grep -E '^(PASS|FAIL)' || true)
echo "with reset: $good"
case "$good" in
  PASS*) echo "reset_xcheck: 1 passed, 0 failed" ;;
  *) echo "FAIL reset_xcheck"; exit 1 ;;
esac
