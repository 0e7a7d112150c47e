#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run each of its runs
#   tests/unit/run_bench.sh                 every run below
#   tests/unit/run_bench.sh "+test=axi"     only the runs given
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/dev_tb}
core_period_ns=0.909

runs=(
  "+test=workload"
  "+test=weights"
  "+test=packets"
  "+test=stalls"
  "+test=axi"
  "+test=core_reset"
  "+test=fab_reset"
  "+test=both_resets"
  "+test=model"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=stalls +seed=3"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

rtl=(rtl/nsu_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/nsu_pkg.sv ] || rtl+=("$file")
done

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module conure_nsu_tb \
    -Mdir "$build/obj" -o conure_nsu_tb \
    "${rtl[@]}" tb/models/*.sv tb/nsu_tb_ref.sv tb/conure_nsu_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/conure_nsu_tb" $run "+period_ns=$core_period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- "
  last=$(grep -v -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s  %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$log"
  grep -e "^FIGURE" "$log"
  if [ $verdict = FAIL ]; then
    grep -m 8 -e "BENCH ERROR" -e "%Error" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
