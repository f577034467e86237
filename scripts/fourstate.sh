#!/usr/bin/env bash
# ============================================================================
# fourstate.sh -- four-state Icarus run after reset
# ============================================================================
# scripts/fourstate.sh [RTL_DIR]    (RTL_DIR defaults to rtl/)
#
# Shown to fail on a copy of rtl/ that Icarus accepts, with the reset of the
# skid entry removed (sed -i "/skid_valid <= 1'b0;/d" amvr_link_in.sv): the
# three north readies turn unknown after release.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
build=$root/build/fourstate
limit=600

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# Tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
echo "fourstate: $(iverilog -V 2>&1 | head -n 1)"

[ -f "$rtl_dir/amvr.sv" ] || fail "missing $rtl_dir/amvr.sv"
sources=("$root/tb/fourstate_tb.sv" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$rtl_dir"/*.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/*

# Compile
timeout $limit iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E ': (error|sorry):|syntax error' "$build/compile.log" | sed "s|$rtl_dir/||; s|$root/||" | sort -u | head -n 40
  [ $status -eq 124 ] && fail "iverilog timed out after $limit s"
  fail "iverilog could not compile the design (exit $status, $build/compile.log)"
fi

# Simulate
timeout $limit vvp -n "$build/fourstate.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^fourstate:|^FOURSTATE|^ERROR' "$build/sim.log" | head -n 60
[ $status -eq 124 ] && fail "vvp timed out after $limit s"
[ $status -ne 0 ] && fail "vvp exited with $status ($build/sim.log)"

# Verdict
# An RTL assertion that fires in an idle run counts as a failure.
grep -q '^ERROR' "$build/sim.log" && fail "RTL assertions fired ($build/sim.log)"
grep -q '^FOURSTATE FAIL' "$build/sim.log" && exit 1
grep -q '^FOURSTATE PASS' "$build/sim.log" || fail "no verdict in $build/sim.log"
exit 0
