#!/usr/bin/env bash
# Unit bench of nsu_cluster on Verilator.
# Usage: tests/unit/run_cluster.sh [build dir] [package file] [+seed=N]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_cluster}
package=${2:-$root/rtl/nsu_pkg.sv}
rm -rf "$out/obj"
mkdir -p "$out"

# Unrolled bench loops made a model that took minutes to compile, so loops stay rolled.
verilator --binary --timing --assert -Wno-fatal -j 4 --unroll-count 1 -O0 \
  --top-module nsu_cluster_tb --Mdir "$out/obj" -o nsu_cluster_tb \
  "$package" \
  "$root"/tb/models/*.sv \
  "$root"/rtl/sram_256x128.sv \
  "$root"/rtl/nsu_clock_gate.sv \
  "$root"/rtl/nsu_mac_lane.sv \
  "$root"/rtl/nsu_bias_store.sv \
  "$root"/rtl/nsu_requantizer.sv \
  "$root"/rtl/nsu_cluster_inputs.sv \
  "$root"/rtl/nsu_cluster.sv \
  "$root"/tests/unit/nsu_cluster_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  exit 1
}

"$out/obj/nsu_cluster_tb" "${@:3}" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
