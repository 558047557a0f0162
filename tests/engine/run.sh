#!/usr/bin/env bash
# Builds and runs the duplicate-discard engine's unit testbench in Verilator
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl_dir=${RTL_DIR:-$repo/rtl}
build_dir=${BUILD_DIR:-$repo/build/tests/engine}
seed=${SEED:-1}
ways=${WAYS:-4}

fail() {
  echo "BENCH FAIL: $*"
  exit 1
}

# Inputs
command -v verilator >/dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$here/sg13g2_slgcp_1.v"
  "$rtl_dir/lre_dd_engine.sv"
  "$here/lre_dd_engine_tb.sv"
)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# Build
mkdir -p "$build_dir"
start=$(date +%s)
# The kit's SRAM models carry no timescale and trip lint warnings of their own.
if ! verilator --binary --timing -j 1 --build-jobs 1 \
    --top-module lre_dd_engine_tb -GWAYS="$ways" --Mdir "$build_dir/obj" -o engine_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -DFUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -y "$rtl_dir" -y "$here" +libext+.sv+.v \
    "${sources[@]}" >"$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  fail "Verilator build failed (log in $build_dir/build.log)"
fi
built=$(date +%s)

# Run from a random start state of every register and SRAM word
timeout 120 "$build_dir/obj/engine_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" \
  >"$build_dir/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "^(INFO|FIGURE|BENCH)" "$build_dir/run.log" | head -n 60
echo "INFO build $((built - start)) s, run $((finished - built)) s, seed $seed, WAYS $ways"

[ $status -eq 0 ] || fail "simulation exit status $status (log in $build_dir/run.log)"
grep -q "^FIGURE engine_ops_per_cycle " "$build_dir/run.log" || fail "no throughput figure"
grep -q "^BENCH PASS" "$build_dir/run.log" || fail "no pass line"
if grep -q "^BENCH FAIL" "$build_dir/run.log"; then
  fail "failed checks in $build_dir/run.log"
fi
