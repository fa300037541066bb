#!/bin/sh
# Build and run the top's unit testbench in Verilator
set -e

REPO=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$REPO/build/unit/top}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
RTL=$REPO/rtl
HERE=$REPO/tests/unit/top

mkdir -p "$BUILD"
echo "building in $BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module top_tb --Mdir "$BUILD" -o top_tb \
  "$RTL/lpm_pkg.sv" \
  "$RTL/lpm_clock_divider.sv" "$RTL/lpm_clock_mux.sv" "$RTL/lpm_sync.sv" \
  "$RTL/lpm_top_clocks.sv" \
  "$RTL/lpm_update_fifo.sv" "$RTL/lpm_update_engine.sv" "$RTL/lpm_secded_encode.sv" \
  "$RTL/lpm_axi_slave.sv" "$RTL/lpm_counter.sv" "$RTL/lpm_control.sv" \
  "$RTL/lpm_clock_gate.sv" "$REPO/tests/models/ICGx2_ASAP7_75t_R.sv" \
  "$RTL/takahe_lpm.sv" \
  "$HERE/partition_stub.sv" "$HERE/crossbar_stub.sv" "$HERE/result_table_stub.sv" \
  "$HERE/top_tb.sv" \
  "$CELLS/asap7sc7p5t_AO_RVT_TT_201020.v" "$CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module counter_tb \
  --Mdir "$BUILD/counter" -o counter_tb "$RTL/lpm_clock_gate.sv" "$REPO/tests/models/ICGx2_ASAP7_75t_R.sv" \
  "$RTL/lpm_counter.sv" "$HERE/counter_tb.sv" \
  > "$BUILD/counter_build.log" 2>&1 || { tail -30 "$BUILD/counter_build.log"; exit 1; }

echo "running"
"$BUILD/counter/counter_tb" +verilator+error+limit+100 | tee "$BUILD/counter.log"
"$BUILD/top_tb" +verilator+error+limit+100 | tee "$BUILD/run.log"
grep -q "COUNTER PASS" "$BUILD/counter.log"
grep -q "TOP UNIT PASS" "$BUILD/run.log"
