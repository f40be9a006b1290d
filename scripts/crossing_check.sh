#!/bin/bash
# inputs of the crossings' core halves change only on core_clk edges while those
# halves run: the testbench with tb/crossing_monitor.sv bound in, a core reset
# dropped mid-cycle while a word is written into the output FIFO (+test=resets)
# and one during a memory test (+test=bist). the sign-off bench may not reach
# inside the design, so the monitor stays out of it.
set -uo pipefail

rtl=${1:-rtl}
work=build/ownchecks/crossing
rm -rf "$work"
mkdir -p "$work"

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#\brtl/#$rtl/#g")

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" --top-module vsc_tb -o bench \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/sg13g2_slgcp_1.v $sources tb/vsc_tb.sv tb/crossing_monitor.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "CROSSING-CHECK FAIL: build (see $work/build.log)"
  exit 1
fi

# runs
status=0
for test in resets bist; do
  log="$work/$test.log"
  timeout 600 "$work/obj/bench" +test=$test +reset_on_write +period_ns=10 > "$log" 2>&1
  code=$?
  last=$(grep -v '^ *$' "$log" | grep -v -e '^- ' -e 'CROSSING changes' | tail -1)
  changes=$(sed -n 's/^CROSSING changes checked \([0-9][0-9]*\)$/\1/p' "$log")
  grep -m 5 -e 'between core_clk edges' -e '%Error' "$log"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$changes" ] || [ "$changes" -eq 0 ] \
      || grep -q -e 'between core_clk edges' -e '%Error' "$log"; then
    echo "+test=$test: fail (exit $code, last line '$last', ${changes:-no} changes checked; see $log)"
    status=1
  else
    echo "+test=$test: pass, $changes changes checked"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "CROSSING-CHECK PASS"
else
  echo "CROSSING-CHECK FAIL"
fi
exit $status
