#!/bin/bash
# The kit's full DRC deck, its extra rules included, which the sign-off configuration leaves out. A fourth argument
# names the kit's rule tables to run alone (topmetal2, say), with their recommended rules.
set -euo pipefail
gds=$1
work=$2
threads=${3:-2}
tables=()
for table in ${4:-}; do
  tables+=(--table="$table")
done
rm -rf "$work"
mkdir -p "$work"
# The kit's runner exits non-zero on any marker, so its status is kept and the summary is printed first.
status=0
"$PYTHON_EXE" "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py" --path="$gds" --topcell=lowick_chip \
  --run_dir="$work/run" --mp="$threads" --no_density "${tables[@]}" > "$work/drc.log" 2>&1 || status=$?
python3 - "$work/run" <<'PYTHON' || status=1
import glob
import re
import sys
from collections import Counter

databases = glob.glob(f"{sys.argv[1]}/**/*.lyrdb", recursive=True)
if not databases:
    sys.exit("drc_extra: no report database")
# The runner merges every table into one full database, which would count each marker twice.
merged = [path for path in databases if path.endswith("_full.lyrdb")]
if merged:
    databases = merged
rules = Counter()
for path in databases:
    text = open(path).read()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        rules[re.search(r"<category>'?([^<']+)'?</category>", item).group(1)] += 1
print(f"drc_extra: {sum(rules.values())} markers in {len(databases)} report databases")
for rule, count in sorted(rules.items()):
    print(f"  {rule:24s} {count}")
sys.exit(1 if rules else 0)
PYTHON
exit $status
