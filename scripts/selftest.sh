#!/usr/bin/env bash
# The layout, reserve, respin description and GDS comparison judges on their cases: each good case
# must pass, and each bad case must fail on the item that it was written for.
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
mismatches=0
runs=0

# judge arguments, then the item that must fail (none: the case must pass)
check() {
  local expected=$1
  shift
  local output status
  output=$("$PYTHON" "$@" 2>&1)
  status=$?
  runs=$((runs + 1))
  if [ "$expected" = none ]; then
    if [ $status -eq 0 ]; then
      echo "PASS ${*: -1}: passes"
      return
    fi
  elif [ $status -ne 0 ] && grep -q "^FAIL $expected:" <<<"$output"; then
    echo "PASS ${*: -1}: fails on '$expected'"
    return
  fi
  echo "FAIL ${*: -1}: expected $expected, exit code $status"
  sed 's/^/    /' <<<"$output" | grep -v '^    \(PASS\|INFO\)'
  mismatches=$((mismatches + 1))
}

layout() {
  check "$3" scripts/check_layout.py --level "$1" --json "tests/cases/$2"
}

reserve() {
  check "$2" scripts/check_rq_reserve.py --json "tests/cases/$1"
}

layout nsu_cluster layout_cluster_good.json none
layout nsu_cluster layout_slvt.json "SLVT share"
layout nsu_cluster layout_spare_area.json "spare area"
layout nsu_cluster layout_spare_mix.json "spare mix"
layout nsu_cluster layout_spare_far.json "spare reach"
layout nsu_cluster layout_utilization.json "utilization"
layout nsu_cluster layout_utilization_near.json "utilization"
layout nsu_cluster layout_rounding_group.json "rounding spare group"
layout nsu_cluster layout_missing_key.json "input"
layout nsu_cluster layout_bad_value.json "input"
layout nsu_cluster layout_hold_good.json none
layout nsu_cluster layout_hold_fanout.json "delay cell fanout"
layout nsu_cluster layout_hold_clock.json "delay cell clock"
layout nsu_cluster layout_hold_reset.json "delay cell reset"
layout nsu_cluster layout_hold_reset_scan.json none
layout nsu_cluster layout_hold_no_reset.json "delay cell reset"
layout nsu_cluster layout_hold_missing_field.json "input"
layout nsu_cluster layout_hold_unlisted.json "input"
layout nsu_feed layout_cluster_good.json "input"
layout conure_nsu layout_top_good.json none
layout conure_nsu layout_channel.json "channel u_feed to keep-out"
layout conure_nsu layout_keepout.json "channels"
layout conure_nsu tests-cases-missing.json "input"

reserve rq_reserve_good.json none
reserve rq_reserve_margin.json "reserve rq_sticky"
reserve rq_reserve_missing_net.json "net rq_sticky"
reserve rq_reserve_no_path.json "guard path"
reserve rq_reserve_missing_key.json "input"
reserve tests-cases-missing.json "input"

# the respin's design descriptions against the base ones: the committed ones and
# a copy whose cluster bench lost its saturation run
check none scripts/gen_respin_designs.py --check
check designs scripts/gen_respin_designs.py --check --out tests/cases/respin_designs_stale

# GDS comparison below M1 on layouts that it writes itself: a copy, a gate moved
# in one cell, and changes on M1, V1 and M2 alone
GDS_PYTHON=${PYTHON_EXE:-$PYTHON}
gds_cases=build/selftest/compare_gds
gds() {
  PYTHON=$GDS_PYTHON check "$2" scripts/compare_gds.py "$gds_cases/base.gds" "$gds_cases/$1"
}

if "$GDS_PYTHON" scripts/compare_gds.py --make-cases "$gds_cases" >/dev/null; then
  gds same.gds none
  gds base_layer.gds "layer 7/0"
  gds metal.gds none
  gds empty.gds "input"
  gds missing.gds "input"
  PYTHON=$GDS_PYTHON check "input" scripts/compare_gds.py --top no_such_cell "$gds_cases/base.gds" "$gds_cases/same.gds"
else
  echo "FAIL compare_gds.py: could not write the self-test layouts"
  mismatches=$((mismatches + 1))
fi

if [ $mismatches -eq 0 ]; then
  echo "SELFTEST PASS ($runs cases)"
  exit 0
fi
echo "SELFTEST FAIL ($mismatches of $runs cases)"
exit 1
