#!/bin/bash
# Clock insertion and skew at the port registers of the stop alone and of the row flat, at both corners
set -u
cd "$(dirname "$0")/.."

levels=""
corners="slow fast"
jobs=2
out=build/clock_report
faults=0
while [ $# -gt 0 ]; do
  case $1 in
    mesh_stop|mesh_row) levels="$levels $1"; shift ;;
    --corners) corners=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --faults) faults=1; shift ;;
    *) echo "usage: scripts/clock_report.sh [mesh_stop] [mesh_row] [--corners \"slow fast\"] [--jobs N] [--out DIR] [--faults]"; echo "CLOCK REPORT FAIL"; exit 1 ;;
  esac
done
levels=${levels:-mesh_stop mesh_row}
mkdir -p "$out"

started=$(date +%s)

session() {
  local log=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  env "$@" timeout "${CLOCK_TIMEOUT:-3600}" sta -no_splash -exit scripts/clock_report.tcl > "$log" 2>&1 &
}

# Own fault test, on the row at the slow corner. Each bad input must end in
# CLOCK REPORT FAIL with a problem of the kind given that the clean run does not
# show.
if [ $faults = 1 ]; then
  scratch=$out/faults
  mkdir -p "$scratch"
  cases=(
    "late_branch|stop3 .*setup clock difference|CLOCK_SLOW_STOP=stop3 1.3"
    "missing_spef|missing file|CLOCK_STOP_SPEF=$scratch/absent.spef"
  )
  session "$scratch/clean.log" CLOCK_LEVEL=mesh_row CLOCK_CORNER=slow
  for entry in "${cases[@]}"; do
    IFS='|' read -r name reason setting <<< "$entry"
    session "$scratch/$name.log" CLOCK_LEVEL=mesh_row CLOCK_CORNER=slow "$setting"
  done
  wait
  caught=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r name reason setting <<< "$entry"
    log=$scratch/$name.log
    found=$(grep "^problem: .*$reason" "$log" | grep -vxF -f <(grep '^problem: ' "$scratch/clean.log") | head -n 1)
    if [ "$(tail -n 1 "$log")" = "CLOCK REPORT FAIL (mesh_row, slow)" ] && [ -n "$found" ]; then
      echo "fault $name ($setting): caught, $found"
      caught=$((caught + 1))
    else
      echo "fault $name ($setting): not caught, the session ended with:"
      tail -n 3 "$log"
    fi
  done
  echo "logs in $scratch, $(( $(date +%s) - started )) s"
  if [ $caught = ${#cases[@]} ]; then
    echo "CLOCK REPORT FAULTS CAUGHT"
    exit 0
  fi
  echo "CLOCK REPORT FAULTS MISSED"
  exit 1
fi

for level in $levels; do
  for corner in $corners; do
    session "$out/${level}_$corner.log" CLOCK_LEVEL=$level CLOCK_CORNER=$corner
  done
done
wait

verdict=PASS
for level in $levels; do
  for corner in $corners; do
    log=$out/${level}_$corner.log
    echo "== $level, $corner"
    sed -n '/^group /,$p' "$log" | grep -v '^run time'
    if [ "$(tail -n 1 "$log")" != "CLOCK REPORT PASS ($level, $corner)" ]; then
      verdict=FAIL
      tail -n 1 "$log" | grep -q '^CLOCK REPORT' || { echo "no verdict, the session ended with:"; tail -n 5 "$log"; }
    fi
  done
done
echo "logs in $out, $(( $(date +%s) - started )) s"
echo "CLOCK REPORT $verdict"
[ $verdict = PASS ]
