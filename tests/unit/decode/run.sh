#!/bin/sh
# Lint and unit testbenches of the combiner, deinterleaver and Viterbi decoder (Verilator)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/decode/unit}
here=$root/tests/unit/decode
rtl=$root/rtl
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

models="-DFUNCTIONAL $here/lint.vlt $rtl/sram_sp.sv $here/clk_gate_standin.sv \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

for unit in rake_comb deint vit_acs vit_trace; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MODDUP --top-module $unit $models "$rtl/$unit.sv"
done

status=0
for bench in ${BENCHES:-rake deint vit chain}; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$here \
    --top-module ${bench}_tb --Mdir "$work/$bench" -o sim $models \
    "$rtl/rake_comb.sv" "$rtl/deint.sv" "$rtl/vit_acs.sv" "$rtl/vit_trace.sv" "$here/${bench}_tb.sv" \
    > "$work/$bench.build.log" 2>&1 || { tail -30 "$work/$bench.build.log"; exit 1; }
  "$work/$bench/sim" +verilator+seed+${SEED:-1} > "$work/$bench.log" 2>&1 || true
  grep -v "^- " "$work/$bench.log" | tail -4
  if ! grep -qx "BENCH PASS" "$work/$bench.log" || grep -q "%Error\|BENCH FAIL" "$work/$bench.log"; then
    echo "$bench: FAIL"
    status=1
  fi
done
exit $status
