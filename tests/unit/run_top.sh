#!/bin/sh
# Unit testbench of the top's reset controller, AXI master and stream slice.
# Usage: tests/unit/run_top.sh [build folder] [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/dev_top/unit}
seed=${2:-1}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module nsu_top_units_tb --Mdir "$out/obj_dir" -o nsu_top_units_tb \
  "$root/rtl/nsu_sync.sv" "$root/rtl/nsu_reset_sync.sv" "$root/rtl/nsu_async_fifo.sv" \
  "$root/rtl/nsu_reset_ctrl.sv" "$root/rtl/nsu_axi_master.sv" "$root/rtl/nsu_stream_slice.sv" \
  "$root/tests/unit/nsu_top_units_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "BENCH FAIL build"; exit 1; }
"$out/obj_dir/nsu_top_units_tb" +verilator+seed+"$seed" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL\|ERROR" "$out/run.log"
