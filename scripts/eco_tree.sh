#!/bin/bash
# Release 1.2's patched copy: the release's RTL, bench and vectors copied into build/eco1/src,
# with the patches of eco/ applied in the order of their numbers. A patch that does not apply
# exactly (no fuzz, no offset beyond what patch reports) stops the copy.
set -euo pipefail
cd "$(dirname "$0")/.."
dest=${ECO_SRC:-build/eco1/src}
rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl tb "$dest/"
cp -r tests/cases "$dest/tests/"
shopt -s nullglob
patches=(eco/[0-9][0-9]-*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_tree: no patch in eco/" >&2
  exit 1
fi
for p in "${patches[@]}"; do
  echo "eco_tree: applying $p"
  patch -p1 -d "$dest" --fuzz=0 --no-backup-if-mismatch --quiet < "$p"
done
echo "eco_tree: $dest holds the patched copy (${#patches[@]} patches)"
