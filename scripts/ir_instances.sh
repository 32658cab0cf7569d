#!/usr/bin/env bash
# Static IR of every stop instance at 1.25 times its power-virus power, the row's drop at its pins added
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# The stop's final database is the one after its ECO, as sign-off reads it
stop_base=build/mesh_stop/results/asap7/mesh_stop/eco
row_base=build/mesh_row/results/asap7/mesh_row/eco
stop_odb=${IR_STOP_ODB:-$stop_base/6_final.odb}
row_odb=${IR_ROW_ODB:-$row_base/6_final.odb}
# An empty SPEF setting estimates the wires from placement
stop_spef=${IR_STOP_SPEF-$stop_base/6_final.spef}
row_spef=${IR_ROW_SPEF-$row_base/6_final.spef}
stop_lib=${IR_STOP_LIB:-build/mesh_stop_views/mesh_stop_typical.lib}
out=${IR_OUT:-build/ir_instances}
scale=${IR_SCALE:-1.25}
limit=${IR_LIMIT_PCT:-3.0}
threads=${IR_THREADS:-4}
handoff=${IR_HANDOFF:-}
instances="stop0 stop1 stop2 stop3 stop4 stop5 stop6 stop7"

fail() {
  echo "$*"
  echo "IR INSTANCES FAIL"
  exit 1
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if ! "$@" >"$out/logs/$name.log" 2>&1; then
    tail -n 30 "$out/logs/$name.log" | sed 's/^/   | /'
    fail "Step $name failed, see $out/logs/$name.log"
  fi
  grep -E "^(Power|Stop|Row|Netlist|Fault|Supply pins|activity|VDD|VSS|[0-9]+ cell)" "$out/logs/$name.log" | sed 's/^/   /'
  echo "   $((SECONDS - start)) s"
}

openroad_step() {
  env "$@" openroad -no_init -threads $threads -exit scripts/ir_instances.tcl
}

mkdir -p "$out/logs" "$out/sim"
for tool in openroad verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$stop_odb" "$row_odb" "$stop_lib" flow/mesh_row/power_sources.toml; do
  [ -r "$file" ] || fail "Cannot read $file"
done
for file in "$stop_spef" "$row_spef"; do
  [ -z "$file" ] || [ -r "$file" ] || fail "Cannot read $file"
done

# Typical corner, sign-off's default for power
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
typical_libs=$(ls $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null)
[ $(echo "$typical_libs" | wc -w) -eq 15 ] || fail "Typical Liberty of the kit not found in $libs"
supply=$(grep -m1 -oP 'nom_voltage\s*:\s*\K[0-9.]+' $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
[ -n "$supply" ] || fail "No nominal voltage in the typical Liberty"
echo "Corner typical (TT, $supply V, 25 C), power scale $scale, limit $limit% per rail"
echo "Stop $stop_odb ${stop_spef:-(wires estimated from placement)}"
echo "Row  $row_odb ${row_spef:-(wires estimated from placement)}"

# Activity: the testbench's power-virus run on both final netlists, stop netlist in every stop
sim=$out/sim
if [ -n "${IR_ACTIVITY:-}" ]; then
  [ -r "$IR_ACTIVITY" ] || fail "Cannot read the activity file $IR_ACTIVITY"
  activity=$IR_ACTIVITY
  echo "Activity from $activity"
else
  step netlist_stop openroad_step IR_STEP=netlist IR_OUT=$sim IR_ODB=$stop_odb IR_NETLIST=$sim/mesh_stop.v \
    IR_CELLS=$sim/mesh_stop.cells
  step netlist_row openroad_step IR_STEP=netlist IR_OUT=$sim IR_ODB=$row_odb IR_NETLIST=$sim/mesh_row.v \
    IR_CELLS=$sim/mesh_row.cells
  sort -u $sim/mesh_stop.cells $sim/mesh_row.cells >$sim/cells.txt
  step models python3 scripts/ir_instances.py models $sim/cells.v $sim/cells.txt $typical_libs

  bench_files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/mesh_row.json"))["bench"]["files"]))')
  period_ns=$(python3 -c 'import json; print(json.load(open("designs/mesh_row.json"))["clocks"][0]["period_ns"])')
  printf '%s\n' rtl/mesh_pkg.sv $sim/mesh_row.v $sim/mesh_stop.v $sim/cells.v $bench_files \
    scripts/ir_activity.sv >$sim/files.f
  key=$( (verilator --version; cat $(cat $sim/files.f)) | sha256sum | cut -c1-16)
  if [ -x $sim/obj/ir_sim ] && [ "$(cat $sim/build.key 2>/dev/null)" = "$key" ]; then
    echo "== build: netlists and bench unchanged, simulation reused"
  else
    rm -rf $sim/obj $sim/build.key $sim/activity.key
    step build verilator --binary --timing -j $threads --x-initial unique --x-assign unique --trace-saif \
      -Wno-fatal -Wno-lint -Wno-style --top-module ir_activity -Mdir $sim/obj -o ir_sim -f $sim/files.f
    echo $key >$sim/build.key
  fi

  activity=$out/activity.saif
  if [ -r $activity ] && [ "$(cat $sim/activity.key 2>/dev/null)" = "$key" ]; then
    echo "== activity: reused"
  else
    rm -f $activity $sim/activity.key
    run_args="+test=power_virus +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+1"
    step bench timeout 3600 $sim/obj/ir_sim $run_args
    grep -qx "BENCH PASS" $out/logs/bench.log && ! grep -q "BENCH FAIL" $out/logs/bench.log ||
      fail "The power-virus run did not pass on the netlists"
    from_ns=$(grep -oP '^FIGURE power_from_ns \K[0-9.]+' $out/logs/bench.log)
    to_ns=$(grep -oP '^FIGURE power_to_ns \K[0-9.]+' $out/logs/bench.log)
    [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "The power-virus run printed no power window"
    step saif timeout 3600 $sim/obj/ir_sim $run_args +saif=$sim/raw.saif +from_ns=$from_ns +to_ns=$to_ns
    step window python3 scripts/ir_instances.py window $sim/raw.saif $activity $from_ns $to_ns $period_ns \
      ir_activity/bench/dut/stop0
    rm -f $sim/raw.saif
    echo $key >$sim/activity.key
  fi
fi

rm -rf "$out/power" "$out/stop" "$out/row" "$out/maps" "$out/summary.csv" "$out/report.txt" "$out/worst.csv" \
  "$out/worst.txt"

# Power of every cell, stop by stop and the row's own
scopes=$(for name in $instances; do echo "$name ir_activity/bench/dut/$name"; done)
step power_stops openroad_step IR_STEP=power IR_OUT=$out/power IR_ODB=$stop_odb \
  IR_SDC=constraints/mesh_stop/func.sdc IR_SAIF=$activity IR_SCOPES="$scopes" ${stop_spef:+IR_SPEF=$stop_spef}
step power_row openroad_step IR_STEP=power IR_OUT=$out/power IR_ODB=$row_odb IR_MACRO_LIB=$stop_lib \
  IR_SDC=constraints/mesh_row/func.sdc IR_SAIF=$activity IR_SCOPES="row ir_activity/bench/dut" \
  ${row_spef:+IR_SPEF=$row_spef}

# Drop inside each stop instance, then in the row's grid
step ir_stops openroad_step IR_STEP=stop IR_OUT=$out/stop IR_ODB=$stop_odb IR_POWER_DIR=$out/power \
  IR_INSTANCES="$instances" IR_SCALE=$scale IR_SUPPLY=$supply
# The extraction rules' M8 and M9 resistance, 8.4e-3 and 8.9e-3 kohm per um of minimum width
step ir_row openroad_step IR_STEP=row IR_OUT=$out/row IR_ODB=$row_odb IR_POWER_DIR=$out/power \
  IR_STOP_DIR=$out/stop IR_SOURCES=flow/mesh_row/power_sources.toml IR_SCALE=$scale IR_SUPPLY=$supply \
  IR_M8_OHM_PER_UM=${IR_M8_OHM_PER_UM:-8.4} IR_M9_OHM_PER_UM=${IR_M9_OHM_PER_UM:-8.9} \
  ${IR_REMOVE_STRAP:+IR_REMOVE_STRAP="$IR_REMOVE_STRAP"}

# Table, maps and verdict
python3 scripts/ir_instances.py report $out $supply $limit $scale $instances | tee $out/report.txt
status=${PIPESTATUS[0]}
verdict=PASS
[ $status -eq 0 ] || verdict=FAIL
echo "IR INSTANCES $verdict" | tee -a $out/report.txt

# Hand-off copy. It is written over the limit too, since its table carries
# the verdict, but never from a report that stopped short of the table.
if [ -n "$handoff" ] && [ -s $out/worst.csv ]; then
  mkdir -p "$handoff"
  cp $out/worst.csv $out/worst.txt $out/summary.csv $out/report.txt $out/maps/*.csv $out/maps/*.png "$handoff"/ ||
    fail "Cannot write the maps into $handoff"
  echo "Maps and worst figures written to $handoff"
fi
[ $verdict = PASS ]
