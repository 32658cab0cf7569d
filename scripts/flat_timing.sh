#!/bin/bash
# Flat timing of the mesh row: every mode at the slow and the fast corner
set -u
cd "$(dirname "$0")/.."

modes="func shift"
corners="slow fast"
jobs=2
out=build/flat_timing
faults=0
while [ $# -gt 0 ]; do
  case $1 in
    --period) export FLAT_PERIOD_PS=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --faults) faults=1; shift ;;
    *)
      echo "usage: scripts/flat_timing.sh [--period PS] [--modes \"func shift\"] [--corners \"slow fast\"] [--jobs N] [--out DIR] [--faults]"
      echo "FLAT TIMING FAIL"
      exit 1 ;;
  esac
done
mkdir -p "$out"
export FLAT_OUT=$out
started=$(date +%s)

session() {
  local log=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  env "$@" timeout "${FLAT_TIMEOUT:-3600}" sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1 &
}

# Own fault test, at the slow corner in func. Each bad input must end in FLAT
# TIMING FAIL with a problem of the kind given that the clean run does not show.
if [ $faults = 1 ]; then
  scratch=$out/faults
  mkdir -p "$scratch"
  row=${FLAT_ROW_NETLIST:-${FLAT_ROW_RUN:-build/signoff/mesh_row}/layout/final.v}
  stop_spef=${FLAT_STOP_SPEF:-${FLAT_STOP_RUN:-build/signoff/mesh_stop}/parasitics/SS.spef}
  awk '/^ *mesh_stop +stop3 *\(/ { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' "$row" > "$scratch/without_stop3.v"
  awk '/^\*D_NET/ { count++; skip = (count % 50 == 0) } /^\*END/ && skip { skip = 0; next } !skip { print }' \
    "$stop_spef" > "$scratch/partial.spef"
  cases=(
    "period|setup slack|FLAT_PERIOD_PS=300"
    "missing_spef|missing file|FLAT_STOP_SPEF=$scratch/absent.spef"
    "partial_spef|drivers unannotated|FLAT_STOP_SPEF=$scratch/partial.spef"
    "missing_stop|no instance stop3|FLAT_ROW_NETLIST=$scratch/without_stop3.v"
  )
  session "$scratch/clean.log" FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT="$scratch"
  for entry in "${cases[@]}"; do
    IFS='|' read -r name reason setting <<< "$entry"
    session "$scratch/$name.log" FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT="$scratch" "$setting"
  done
  wait
  caught=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r name reason setting <<< "$entry"
    log=$scratch/$name.log
    found=$(grep "^problem: .*$reason" "$log" | grep -vxF -f <(grep '^problem: ' "$scratch/clean.log") | head -n 1)
    if [ "$(tail -n 1 "$log")" = "FLAT TIMING FAIL (func, slow)" ] && [ -n "$found" ]; then
      echo "fault $name ($setting): caught, $found"
      caught=$((caught + 1))
    else
      echo "fault $name ($setting): not caught, the session ended with:"
      tail -n 3 "$log"
    fi
  done
  echo "logs in $scratch, $(( $(date +%s) - started )) s"
  if [ $caught = ${#cases[@]} ]; then
    echo "FLAT TIMING FAULTS CAUGHT"
    exit 0
  fi
  echo "FLAT TIMING FAULTS MISSED"
  exit 1
fi

# One sta session for each mode and corner, a few at a time
for mode in $modes; do
  for corner in $corners; do
    session "$out/${mode}_$corner.log" FLAT_MODE=$mode FLAT_CORNER=$corner
  done
done
wait

verdict=PASS
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    echo "== $mode, $corner"
    grep -E '^(cells|parasitics|endpoints|constraints|setup|hold|problem|FLAT TIMING)' "$log" | grep -vE '^(setup|hold) +stop[0-9]+ -> '
    if [ "$(tail -n 1 "$log")" != "FLAT TIMING PASS ($mode, $corner)" ]; then
      verdict=FAIL
      tail -n 1 "$log" | grep -q '^FLAT TIMING' || { echo "no verdict, the session ended with:"; tail -n 5 "$log"; }
    fi
  done
done
echo "logs and path reports in $out, $(( $(date +%s) - started )) s"
echo "FLAT TIMING $verdict"
[ $verdict = PASS ]
