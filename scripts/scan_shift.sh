#!/bin/bash
set -euo pipefail
if [ $# -eq 2 ]; then
  netlist=$(realpath -m "$1")
  chains=$(realpath -m "$2")
else
  results=$(realpath -m "${1:-build/flow/results/ihp-sg13g2/lowick_chip/base}")
  netlist=$results/6_final.v
  chains=$results/lowick_scan_chains.txt
fi
cd "$(dirname "$0")/.."
trap 'echo "FAIL scan_shift: stopped at line $LINENO"' ERR
work=${SCAN_SHIFT_WORK:-build/scan_shift}
mkdir -p $work

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan_shift: no $file"
    exit 1
  fi
done

# EXPECTED LATENCY
# The bench drives scan_in at the end of its 16 ns input budget after the rising edge and strobes scan_out 16 ns before
# the next one. A chain that starts on falling-edge flops takes its first bit in the same period and so shifts in one
# period less than its length.
period=40
drive=16
strobe=24
python3 scripts/scan_shift_chains.py "$netlist" "$chains" --period $period --drive $drive --strobe $strobe \
  > $work/chains.txt || { cat $work/chains.txt; exit 1; }
if [ "$(awk '{print $1}' $work/chains.txt | tr '\n' ' ')" != "0 1 2 3 " ]; then
  echo "FAIL scan_shift: the chain file does not hold chains 0 to 3"
  exit 1
fi
latencies=$(awk '{printf "+latency%d=%d ", $1, $5}' $work/chains.txt)
cycles=$(awk 'BEGIN {longest = 0} $5 > longest {longest = $5} END {print longest + 256}' $work/chains.txt)
awk '{printf "chain %d: %d flops (%d on the falling edge), %d lockup latch%s, latency %d\n", $1, $2, $4, $3,
  $3 == 1 ? "" : "es", $5}' $work/chains.txt

# CELL MODELS
# Icarus cannot read the kit's specify blocks, so the run-time copy drops them and uses the pins directly. Every
# sequential cell then gets 0.1 ns on Q, because with zero delay a flop on a short clock branch updates before its
# neighbour on a longer branch samples it, and bits are lost.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_.*;/d' -e 's/delayed_//g' \
  -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' $cells/sg13g2_stdcell.v > $work/stdcell.v
sed -e '/^\s*specify/,/^\s*endspecify/d' $pads/sg13g2_io.v > $work/io.v
if [ "$(grep -c 'buf #0.1 (Q' $work/stdcell.v)" -eq 0 ]; then
  echo "FAIL scan_shift: no flop output found in the cell models"
  exit 1
fi

compile() {
  iverilog -g2012 -gno-assertions -gno-specify -o "$2" -s scan_shift_tb \
    "$1" $work/stdcell.v $cells/sg13g2_udp.v $work/io.v \
    $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/scan_shift_tb.sv
}

simulate() {
  timeout 900 vvp -n "$1" +period=$period +drive=$drive +strobe=$strobe +cycles=$cycles $latencies > "$2" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$2" || true
}

# BROKEN CHAIN
# The middle flop of chain 2 takes the scan data of the flop before it, so the chain is one flop short.
pattern() {
  local name=${1//\\/}
  [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || name="\\$name"
  printf '%s' "$name" | sed 's/[][\\.*^$/]/\\&/g'
}
pair=$(awk '$2 == 2 && NF == 2 {name[n++] = $1} END {if (n > 2) print name[int(n / 2) - 1], name[int(n / 2)]}' "$chains")
read -r previous middle <<< "$pair"
source_net=$(sed -n "/^ *sg13g2_sdfrbpq_[12] $(pattern "$previous") /,/;/ s/.*\.SCD(\([^)]*\)).*/\1/p" "$netlist")
replacement=$(printf '%s' "$source_net" | sed 's/[\\&/]/\\&/g')
sed "/^ *sg13g2_sdfrbpq_[12] $(pattern "$middle") /,/;/ s/\.SCD([^)]*)/.SCD($replacement)/" "$netlist" > $work/broken.v
changed=$(diff "$netlist" $work/broken.v | grep -c '^>' || true)
if [ -z "$source_net" ] || [ "$changed" -ne 1 ]; then
  echo "FAIL scan_shift: the broken netlist copy changes $changed lines"
  exit 1
fi
echo "broken copy: ${middle//\\/} takes the scan data of ${previous//\\/}"

compile $work/broken.v $work/broken.vvp
broken=$(simulate $work/broken.vvp $work/broken.log)
echo "$broken" | sed 's/^/broken: /'
if ! grep -q '^FAIL chain 2:' <<< "$broken"; then
  echo "FAIL scan_shift: the check did not see the broken chain"
  exit 1
fi

# ROUTED NETLIST
compile "$netlist" $work/routed.vvp
routed=$(simulate $work/routed.vvp $work/routed.log)
echo "$routed"
passed=$(grep -c '^PASS chain' <<< "$routed" || true)
failed=$((4 - passed))
echo "scan_shift: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  exit 1
fi
