#!/usr/bin/env bash
# ============================================================================
# amvr_rtl_tb.sh -- builds and runs the RTL-only bench
# ============================================================================
# tb/amvr_rtl_tb.sh [RTL_DIR]    (RTL_DIR defaults to rtl/)
#
# The sign-off command cannot run these: its bench may not reach inside the
# design, and its netlists and mutants are flat. Shown to fail on a copy of
# rtl/ whose u_slices_high adder inverts slices[25] in the carry term of
# position 10 (the carry into slices[26]): the first snapshot reads
# SNAP_SLICES 0x06000009 where 0x02000009 is expected. Also on a copy whose
# lane 1 active_stage1 is stuck at 1: its clock gate is reported open in
# the first idle cycle after the power-on reset.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build=${RTL_TB_BUILD:-$root/build/rtl_tb}
jobs=${NUM_CORES:-4}
limit=900

fail() {
  echo "RTL_TB FAIL: $*"
  exit 1
}

# Tools and sources
for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "rtl_tb: $(verilator --version)"

[ -f "$rtl_dir/amvr.sv" ] || fail "missing $rtl_dir/amvr.sv"
sources=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$rtl_dir"/*.sv
         "$root/tb/amvr_tb.sv" "$root/tb/amvr_rtl_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot make $build"
rm -rf "$build/obj" "$build"/*.log

# Build
timeout $limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module amvr_rtl_tb -j "$jobs" \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o amvr_rtl_tb "${sources[@]}" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E '%Error' "$build/build.log" | sed "s|$rtl_dir/||; s|$root/||" | head -n 40
  [ $status -eq 124 ] && fail "verilator timed out after $limit s"
  fail "verilator could not build the bench (exit $status, $build/build.log)"
fi

# Runs: name, plusargs, the CHECK lines that the run must print
runs=(
  "slice_carry|+test=slices +slices_start=01fffff0|slice_carry lane_gates"
  "reset_core|+test=reset_core|lane_gates"
)

failed=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name args checks <<< "$entry"
  log=$build/$name.log
  # shellcheck disable=SC2086
  (cd "$root" && timeout $limit "$build/obj/amvr_rtl_tb" +verilator+seed+1 $args) > "$log" 2>&1
  status=$?
  problem=""
  if [ $status -eq 124 ]; then
    problem="timed out after $limit s"
  elif [ $status -ne 0 ]; then
    problem="exited with $status"
  elif grep -q -E '^ERROR|^BENCH FAIL|^%Error|Assertion failed' "$log"; then
    problem=$(grep -m 1 -E '^ERROR|^BENCH FAIL|^%Error|Assertion failed' "$log")
  elif ! grep -q '^BENCH PASS' "$log"; then
    problem="no BENCH PASS"
  else
    for check in $checks; do
      grep -q "^CHECK $check passed" "$log" || problem="no CHECK $check passed"
    done
  fi
  if [ -n "$problem" ]; then
    echo "rtl_tb: $name FAILED: $problem ($log)"
    failed=$((failed + 1))
  else
    echo "rtl_tb: $name passed: $(grep '^CHECK' "$log" | sed 's/^CHECK //' | paste -sd ';' -)"
  fi
done

# Verdict
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "RTL_TB PASS"
