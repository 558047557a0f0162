#!/bin/bash
# Four-state reset check of both levels: no control output may be unknown once reset has acted.
# The slice bench is also run against a stand-in with an undriven il_up_tvalid, which must fail.
set -u
cd "$(dirname "$0")/.."

out=build/reset_x
mkdir -p "$out"

rtl="rtl/lre_pkg.sv $(ls rtl/*.sv | grep -v '/lre_pkg.sv$' | tr '\n' ' ')"
bench="tb/lre_tb_pkg.sv tb/lre_tb_mac_rx.sv tb/lre_tb_mac_tx.sv tb/lre_tb_stream_sink.sv tb/lre_tb_stream_source.sv"

# run NAME TOP RTL BENCH: 0 when the run ends in BENCH PASS with nothing unknown
run() {
  local name=$1 top=$2 files=$3 level=$4 log="$out/$1.log"
  timeout 900 make -s -f tools/sim.mk sim-four-state SIM_TOP="$top" SIM_RTL="$files" \
    SIM_BENCH="$bench $level" SIM_ARGS="+test=xcheck +period_ns=8.0" > "$log" 2>&1
  local code=$?
  local last
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "unknown after reset" "$log"; then
    echo "$name: FAIL (exit $code, last line '$last'), see $log"
    grep -o '[a-z0-9_]* unknown after reset' "$log" | sort | uniq -c | sed 's/^/  /'
    grep -E 'assertion|error' "$log" | grep -v 'unknown after reset' | sort | uniq -c | head -n 5 | sed 's/^/  /'
    return 1
  fi
  echo "$name: PASS"
  return 0
}

status=0
run slice lre_slice_tb "$rtl" tb/lre_slice_tb.sv || status=1
run top lre_top_tb "$rtl" tb/lre_top_tb.sv || status=1

# The check must catch a control output left unknown
if run undriven lre_slice_tb tests/cases/reset_x_undriven_slice.sv tb/lre_slice_tb.sv > /dev/null; then
  echo "self-test: FAIL, a stand-in with an undriven il_up_tvalid passed"
  status=1
elif grep -q "il_up_tvalid unknown after reset" "$out/undriven.log"; then
  echo "self-test: PASS, the undriven il_up_tvalid was caught"
else
  echo "self-test: FAIL, the stand-in failed without naming il_up_tvalid, see $out/undriven.log"
  status=1
fi

exit $status
