#!/bin/bash
# Writes eco/03-floor-rule-vectors.patch: the vectors that release 1.1's floor rule changes, made
# by the committed model (model/gen_vectors.py --floor-rule), as a patch on tests/cases.
set -euo pipefail
cd "$(dirname "$0")/.."
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
mkdir -p "$tmp/a/tests" "$tmp/b/tests/cases"
cp -r tests/cases "$tmp/a/tests/"
cp tests/cases/README.rst tests/cases/gen_current_cases.py "$tmp/b/tests/cases/"
python3 model/gen_vectors.py "$tmp/b/tests/cases" --floor-rule
out=eco/03-floor-rule-vectors.patch
{
  echo "Release 1.1 vectors: written by scripts/eco_vectors_patch.sh from model/gen_vectors.py --floor-rule."
  echo "Generated; do not edit. Every output file changes with the floor rule, and the floor_rule case is new."
  echo
  (cd "$tmp" && diff -ruN a b || [ $? -eq 1 ]) | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$/\1/'
} > "$out"
echo "eco_vectors_patch: $out, $(grep -c '^diff ' "$out") files"
