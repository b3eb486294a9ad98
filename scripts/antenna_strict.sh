#!/bin/bash
# Stricter antenna check of a GDS: the kit's deck with diodes counted only where they protect the gate's own net.
set -euo pipefail
gds=$(realpath "$1")
work=$(realpath -m "$2")
mkdir -p "$work"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# DECK
# The kit's deck passes a gate whenever some diode joins its net through any metal, even one that only a higher layer
# connects. The run-time copy counts a diode only in the ratio of the net it sits on.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
if cmp -s "$decks/antenna.drc" "$work/strict.drc"; then
  echo "antenna_strict: the kit's deck did not change, so the stricter copy is not stricter" >&2
  exit 1
fi

klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=lowick_chip -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1
python3 - "$work/antenna.lyrdb" <<'PYTHON'
import re
import sys
from collections import Counter

text = open(sys.argv[1]).read()
if "<report-database>" not in text:
    sys.exit("antenna_strict: no report database")
items = re.findall(r"<item>(.*?)</item>", text, re.S)
rules = Counter()
gates = {}
for item in items:
    rule = re.search(r"<category>'?([^<']+)'?</category>", item).group(1)
    rules[rule] += 1
    corner = re.search(r"polygon: \(([\d.]+),([\d.]+)", item)
    ratios = [float(value) for value in re.findall(r"\[#sum_\w+\] float: ([\d.e+-]+)", item)]
    key = corner.groups() if corner else ("?", "?")
    gates[key] = max(gates.get(key, 0.0), max(ratios, default=0.0))
print(f"antenna_strict: {len(items)} markers on {len(gates)} gates")
for rule, count in sorted(rules.items()):
    print(f"  {rule:20s} {count}")
for (x, y), ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
    print(f"  gate at {x}, {y} um: cumulative ratio {ratio:.1f}")
sys.exit(1 if items else 0)
PYTHON
