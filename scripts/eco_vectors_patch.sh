#!/bin/bash
# Writes the vector patches of the ECO series from the committed model: eco/03-floor-rule-vectors.patch
# (release 1.1's vectors on release 1.0's) and eco/06-pair-rule-vectors.patch (release 1.2's on release 1.1's).
set -euo pipefail
cd "$(dirname "$0")/.."
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT

vectors() {
  mkdir -p "$tmp/$1/tests/cases"
  cp tests/cases/README.rst tests/cases/gen_current_cases.py "$tmp/$1/tests/cases/"
  python3 model/gen_vectors.py "$tmp/$1/tests/cases" --release "$1"
}

write_patch() {
  local from=$1 to=$2 out=$3 note=$4
  {
    echo "Release $to vectors: written by scripts/eco_vectors_patch.sh from model/gen_vectors.py --release $to."
    echo "Generated; do not edit. $note"
    echo
    (cd "$tmp" && mv "$from" a && mv "$to" b && diff -ruN a b || [ $? -eq 1 ]; mv a "$from"; mv b "$to") |
      sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$/\1/'
  } > "$out"
  echo "eco_vectors_patch: $out, $(grep -c '^diff ' "$out") files"
}

mkdir -p "$tmp/1.0/tests"
cp -r tests/cases "$tmp/1.0/tests/"
vectors 1.1
vectors 1.2
write_patch 1.0 1.1 eco/03-floor-rule-vectors.patch \
  "Every output file changes with the floor rule, and the floor_rule case is new."
write_patch 1.1 1.2 eco/06-pair-rule-vectors.patch \
  "The output files that the pair rule changes, and the pair_rule case, which is new."
