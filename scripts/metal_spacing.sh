#!/usr/bin/env bash
# Spacing floor of M1 to M3 on a level's final GDS, every edge measured
# (scripts/metal_spacing.drc says why the flow's deck is not enough here).
# Sign-off runs the same deck as an own deck; this script runs it alone and
# prints the markers' places.
#
#   scripts/metal_spacing.sh mesh_stop|mesh_row [GDS]
#
# Writes build/metal_spacing/LEVEL/{markers.lyrdb,summary.txt,run.log} and
# prints METAL SPACING PASS only when the run ended and each layer has a
# count of zero. A missing GDS, a crash or a summary without every layer's
# count is a FAIL.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case $level in
  mesh_stop) gds=${2:-build/mesh_stop/results/asap7/mesh_stop/eco/6_final.gds} ;;
  mesh_row) gds=${2:-build/mesh_row/results/asap7/mesh_row/eco/6_final.gds} ;;
  *) echo "usage: $0 mesh_stop|mesh_row [GDS]"; exit 2 ;;
esac
top=${METAL_SPACING_TOP:-$level}
out=${METAL_SPACING_OUT:-build/metal_spacing/$level}
threads=${METAL_SPACING_THREADS:-4}

fail() {
  echo "$*"
  echo "METAL SPACING FAIL"
  exit 1
}

[ -r "$gds" ] || fail "no GDS at $gds"
command -v klayout >/dev/null || fail "klayout is not on PATH"
rm -rf "$out"
mkdir -p "$out"
echo "GDS $gds ($(sha256sum "$gds" | cut -c1-16)), top cell $top"
klayout -b -r scripts/metal_spacing.drc -rd input="$gds" -rd top="$top" \
  -rd report="$out/markers.lyrdb" -rd summary="$out/summary.txt" -rd threads="$threads" \
  > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 20 "$out/run.log"; fail "klayout ended with status $status"; }
[ -r "$out/summary.txt" ] || fail "klayout wrote no summary"
tail -n 1 "$out/summary.txt" | grep -qx done || fail "the summary does not end with done"

verdict=PASS
for layer in M1 M2 M3; do
  line=$(grep -E "^$layer markers [0-9]+$" "$out/summary.txt")
  [ -n "$line" ] || fail "no count for $layer in the summary"
  count=${line##* }
  if [ "$count" -ne 0 ]; then
    verdict=FAIL
    echo "$layer: $count pairs of edges closer than 18 nm; first ones:"
    grep -E "^$layer at " "$out/summary.txt" | head -n 10 | sed 's/^/  /'
  else
    echo "$layer: no two edges closer than 18 nm"
  fi
done
echo "METAL SPACING $verdict"
[ $verdict = PASS ]
