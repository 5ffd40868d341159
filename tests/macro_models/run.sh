#!/bin/bash
# Runs the macro models' BIST enable rule test: a read seen at a port's third rising clock edge or
# later, with the enable changed at the next edge, is reported by both models; a read at the second
# edge with the change at the third lies in the power-on window and is not. Usage:
# tests/macro_models/run.sh [work folder]; exits 1 on any miss.
cd "$(dirname "$0")/../.." || exit 1
work=${1:-build/macro_models}
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bist_enable_rule_tb -Mdir "$work/obj" \
  tb/models/sram_model_pkg.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  tests/macro_models/bist_enable_rule_tb.sv > "$work/build.log" 2>&1 || { echo "FAIL: build ($work/build.log)"; exit 1; }
status=0
# one complaint from the 1P model and one from port A of the 2P model once the window has passed
for run in "2 0" "3 2" "4 2" "6 2"; do
  set -- $run
  "$work/obj/Vbist_enable_rule_tb" +operation_edge=$1 +expected=$2 > "$work/edge$1.log" 2>&1
  grep -E "^(PASS|FAIL)" "$work/edge$1.log" || { echo "FAIL: no verdict ($work/edge$1.log)"; status=1; }
  grep -q "^PASS" "$work/edge$1.log" || status=1
done
exit $status
