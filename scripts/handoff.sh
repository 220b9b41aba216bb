#!/bin/bash
# Hand-off folder of one revision: the files that chip integration takes, with checksums
#
# Run as: scripts/handoff.sh REV BUILD OUT SPARE_MAP FIGURES
#   REV        a0 or a1
#   BUILD      the revision's build folder (9_final.v, .def, .gds, .spef, views/)
#   OUT        the folder to write; it is emptied first
#   SPARE_MAP  the revision's spare-cell map (scripts/spare_map.tcl)
#   FIGURES    the integration figures of the revision (scripts/integration_figures.tcl)
# Stops with an error when any file is missing or empty, so that a hand-off is never short.
set -euo pipefail
if [ $# -ne 5 ]; then
  echo "usage: $0 REV BUILD OUT SPARE_MAP FIGURES" >&2
  exit 2
fi
rev=$1 build=$2 out=$3 spare_map=$4 figures=$5
case $rev in
  a0) config=signoff/bizerte_vjr.toml ;;
  a1) config=signoff/bizerte_vjr_a1.toml ;;
  *) echo "handoff: unknown revision $rev" >&2; exit 2 ;;
esac

files=(
  "$build/9_final.v" "$build/9_final.def" "$build/9_final.gds" "$build/9_final.spef"
  "$build/views/bizerte_vjr.lef" "$build/views/bizerte_vjr.v"
  "$build/views/bizerte_vjr_func.sdc" "$build/views/bizerte_vjr_shift.sdc"
)
for corner in ss tt ff; do
  for mode in func shift; do
    files+=("$build/views/bizerte_vjr_${mode}_${corner}.lib")
  done
done
files+=("$spare_map" "$figures" "$config" signoff/bizerte_vjr.common.toml signoff/bizerte_vjr.limits.toml
  signoff/bizerte_vjr.feeds.toml signoff/pending doc/integration.rst)
missing=0
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing or empty: $file" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

rm -rf "$out"
mkdir -p "$out/layout" "$out/views" "$out/signoff" "$out/doc"
cp "$build/9_final.v" "$build/9_final.def" "$build/9_final.gds" "$build/9_final.spef" "$out/layout/"
cp "$build/views/bizerte_vjr.lef" "$build/views/bizerte_vjr_func.sdc" "$build/views/bizerte_vjr_shift.sdc" \
  "$build"/views/bizerte_vjr_*_*.lib "$out/views/"
cp "$spare_map" "$out/spare_map_$rev.tsv"
cp "$figures" "$out/doc/integration_figures.txt"
cp doc/integration.rst "$out/doc/"
cp "$config" signoff/bizerte_vjr.common.toml signoff/bizerte_vjr.limits.toml signoff/bizerte_vjr.feeds.toml \
  signoff/pending "$out/signoff/"
commit=$(git rev-parse HEAD 2>/dev/null || echo "not a git checkout")
dirty=$(git status --porcelain 2>/dev/null | grep -v '^??' | wc -l || true)
{
  echo "revision: $rev"
  echo "commit: $commit ($dirty tracked files changed)"
  echo "build: $build"
} > "$out/SOURCE"
(cd "$out" && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256)
echo "handoff: $rev written to $out ($(wc -l < "$out/MANIFEST.sha256") files)"
