#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's netlist
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh [options] mesh_stop|mesh_row
  --netlist FILE       the level's netlist (default: its 6_final.v under build/, ECO variant first)
  --odb FILE           write the level's netlist from this database instead
  --report FILE        the level's scan_chains.rpt (default: under build/)
  --stop-netlist FILE  the stop's netlist, for the row (default: its 6_final.v)
  --stop-odb FILE      write the stop's netlist from this database instead
  --stop-report FILE   the stop's scan_chains.rpt (default: under build/)
  --build DIR          where the flow's results are read from (default: build)
  --work DIR           where this run writes (default: build/scan_shift/LEVEL)
  --fault [cross|tie]  run on a copy of the netlist with one scan fault (default: cross)
  --simulator NAME     verilator (default) or icarus
EOF
}

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

level=""
netlist=""
odb=""
report=""
stop_netlist=""
stop_odb=""
stop_report=""
build=build
work=""
fault=""
simulator=verilator
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --stop-netlist) stop_netlist=$2; shift 2 ;;
    --stop-odb) stop_odb=$2; shift 2 ;;
    --stop-report) stop_report=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --fault)
      fault=cross
      if [ $# -gt 1 ] && [[ $2 == cross || $2 == tie ]]; then
        fault=$2
        shift
      fi
      shift ;;
    -h|--help) usage; exit 0 ;;
    mesh_stop|mesh_row) level=$1; shift ;;
    *) usage; fail "unknown argument $1" ;;
  esac
done
[ -n "$level" ] || { usage; fail "no level given"; }
[[ $simulator == verilator || $simulator == icarus ]] || fail "unknown simulator $simulator"

start=$SECONDS
work=${work:-build/scan_shift/$level}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# A level's file from its ECO variant where that exists, else from the base
# flow. The stitch reports stay in the base flow.
flow_file() {
  local kind=$1 level=$2 name=$3 variant
  for variant in eco base; do
    if [ -f "$build/$level/$kind/asap7/$level/$variant/$name" ]; then
      echo "$build/$level/$kind/asap7/$level/$variant/$name"
      return
    fi
  done
  echo "$build/$level/$kind/asap7/$level/base/$name"
}

# Tools
for tool in yosys sta; do
  command -v $tool >/dev/null || fail "$tool not found"
done
if [ $simulator = verilator ]; then
  command -v verilator >/dev/null || fail "verilator not found"
else
  command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found"
fi
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "FLOW_HOME does not hold the ASAP7 Liberty files"
if [ -n "$odb$stop_odb" ]; then
  command -v openroad >/dev/null || fail "openroad not found"
fi

# Netlist from a database, without taps and fill
write_netlist() {
  local database=$1 output=$2
  [ -f "$database" ] || fail "no database $database"
  SCAN_ODB=$database SCAN_NETLIST=$output timeout 1200 openroad -exit -no_init -threads 4 \
    scripts/scan_netlist.tcl > "$output.log" 2>&1 || fail "netlist from $database, see $output.log"
}

# Inputs of the level
stop_report=${stop_report:-$(flow_file reports mesh_stop scan_chains.rpt)}
if [ -n "$stop_odb" ] || { [ $level = mesh_stop ] && [ -n "$odb" ]; }; then
  write_netlist "${stop_odb:-$odb}" "$work/mesh_stop.v"
  stop_netlist=$work/mesh_stop.v
fi
if [ $level = mesh_stop ]; then
  stop_netlist=${stop_netlist:-${netlist:-$(flow_file results mesh_stop 6_final.v)}}
  stop_report=${report:-$stop_report}
  report=""
  chains=8
else
  if [ -n "$odb" ]; then
    write_netlist "$odb" "$work/mesh_row.v"
    netlist=$work/mesh_row.v
  fi
  netlist=${netlist:-$(flow_file results mesh_row 6_final.v)}
  stop_netlist=${stop_netlist:-$(flow_file results mesh_stop 6_final.v)}
  report=${report:-$(flow_file reports mesh_row scan_chains.rpt)}
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [ -f "$report" ] || fail "no stitch report $report"
  chains=12
fi
[ -f "$stop_netlist" ] || fail "no netlist $stop_netlist"
[ -f "$stop_report" ] || fail "no stitch report $stop_report"

# The negative run: flop 100 of two chains of the level's own flops
if [ -n "$fault" ]; then
  if [ $level = mesh_stop ]; then
    tclsh tests/cases/scan/scan_fault.tcl "$fault" "$stop_netlist" "$stop_report" 2 3 100 "$work/mesh_stop_fault.v" \
      || fail "could not make the faulty netlist"
    stop_netlist=$work/mesh_stop_fault.v
  else
    tclsh tests/cases/scan/scan_fault.tcl "$fault" "$netlist" "$report" 8 9 100 "$work/mesh_row_fault.v" \
      || fail "could not make the faulty netlist"
    netlist=$work/mesh_row_fault.v
  fi
fi
netlists=("$stop_netlist")
[ $level = mesh_row ] && netlists+=("$netlist")
echo "level $level, netlists ${netlists[*]}, reports $stop_report${report:+ $report}"

# Cell models from the kit's Liberty
SCAN_MODELS=$work/cells.v timeout 600 yosys -q -c scripts/scan_cell_models.tcl > "$work/cells.log" 2>&1 \
  || fail "cell models, see $work/cells.log"

# Chains traced in the netlist against the reports. This also writes the
# lengths and parities that the testbench expects.
rm -f "$work/expected.txt"
SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" SCAN_STOP_REPORT=$stop_report SCAN_ROW_REPORT=${report:-} \
  SCAN_EXPECT=$work/expected.txt timeout 1800 sta -no_init -exit scripts/scan_chain_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep -E "^(trace|FAIL|Error)" "$work/trace.log"
trace_passed=0
if [ $trace_status -eq 0 ] && grep -qx "SCAN TRACE PASS" "$work/trace.log"; then
  trace_passed=1
  echo "trace: pass"
else
  echo "FAIL chain trace, see $work/trace.log"
fi
[ -s "$work/expected.txt" ] || fail "no expected chains from the stitch reports"

# Simulation
defines=()
[ $level = mesh_row ] && defines=(-DSCAN_LEVEL_ROW)
# Verilator refuses a net and an instance of one name in a module, which the
# row's clock trunk gives some buffers: such nets are renamed for simulation
sim_netlists=()
for index in "${!netlists[@]}"; do
  sim_netlist=$work/netlist_$index.v
  python3 tests/cases/scan/unclash_names.py "${netlists[$index]}" "$sim_netlist" > "$sim_netlist.log" 2>&1 \
    || fail "renaming nets in ${netlists[$index]}, see $sim_netlist.log"
  sim_netlists+=("$sim_netlist")
done
sources=("$work/cells.v" tests/cases/scan/icg_cells.sv "${sim_netlists[@]}" tests/cases/scan/scan_shift_tb.sv)
if [ $simulator = verilator ]; then
  rm -rf "$work/verilator"
  timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -GCHAINS=$chains "${defines[@]}" -Mdir "$work/verilator" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"
  timeout 1200 "$work/verilator/Vscan_shift_tb" +expect="$work/expected.txt" > "$work/simulation.log" 2>&1
else
  timeout 1800 iverilog -g2012 -o "$work/simulation.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains \
    "${defines[@]}" "${sources[@]}" > "$work/build.log" 2>&1 || fail "iverilog build, see $work/build.log"
  timeout 7200 vvp -n "$work/simulation.vvp" +expect="$work/expected.txt" > "$work/simulation.log" 2>&1
fi
simulation_status=$?
grep -E "^(chain|FAIL|[0-9]+ clocks)" "$work/simulation.log"
simulation_passed=0
if [ $simulation_status -eq 0 ] && grep -qx "SCAN SHIFT SIMULATION PASS" "$work/simulation.log" \
    && ! grep -q "FAIL" "$work/simulation.log"; then
  simulation_passed=1
  echo "simulation: pass"
else
  echo "FAIL simulation (exit $simulation_status), see $work/simulation.log"
fi

echo "run time $((SECONDS - start)) s"
if [ $trace_passed -eq 1 ] && [ $simulation_passed -eq 1 ]; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
