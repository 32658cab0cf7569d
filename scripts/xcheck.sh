#!/usr/bin/env bash
# Four-state reset check of the row in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog not found"; exit 1; }
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "XCHECK FAIL $cells not found"; exit 1; }

sources=$(cat rtl/mesh_stop.f rtl/mesh_row.f)
iverilog -g2012 -o "$out/sim" -s mesh_row_xcheck_tb $sources "$cells" tests/cases/xcheck/mesh_row_xcheck_tb.sv 2>&1 | tee "$out/compile.log"
timeout 300 vvp -n "$out/sim" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log" && ! grep -q "XCHECK FAIL\|XCHECK unknown" "$out/run.log"
