#!/bin/sh
# Lint and unit testbenches of regen_sync_m8's sample buffer and traceback (Verilator)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit/m8}
here=$root/tests/unit/m8
search=$root/tests/unit/search
decode=$root/tests/unit/decode
rtl=${RTL:-$root/build/m8/src/rtl}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# the patched copy and the kit's 1024x32 model must both be there
grep -q g_1024x32 "$rtl/sram_sp.sv" 2>/dev/null \
  || { echo "no derivative sources in $rtl (make m8-src)"; exit 1; }
[ -f "$memories/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" ] \
  || { echo "no 1024x32 model under $memories"; exit 1; }

models="-DFUNCTIONAL $rtl/sram_sp.sv $search/clk_gate_standin.sv \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memories/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"

for unit in smp_buffer vit_trace; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MODDUP --top-module $unit \
    $decode/lint.vlt $here/lint.vlt $models "$rtl/$unit.sv"
done
echo "lint clean: smp_buffer vit_trace"

# sources and folder of each bench
bench_files() {
  case $1 in
    two_banks)
      echo "$rtl/smp_buffer.sv $here/two_banks_tb.sv" ;;
    bank)
      echo "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v $rtl/smp_buffer.sv $rtl/code_gen.sv
        $rtl/corr_lane.sv $rtl/srch_window.sv $rtl/srch_energy.sv $rtl/peak_sort.sv
        $rtl/finger_ctrl.sv $search/bank_tb.sv" ;;
    trace_stall)
      echo "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v $rtl/vit_acs.sv $rtl/vit_trace.sv
        $here/trace_stall_tb.sv" ;;
    vit|chain)
      echo "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v
        $rtl/rake_comb.sv $rtl/deint.sv $rtl/vit_acs.sv $rtl/vit_trace.sv $decode/${1}_tb.sv" ;;
  esac
}

status=0
for bench in ${BENCHES:-two_banks bank trace_stall vit chain}; do
  params=
  [ "$bench" = bank ] && params=-GLANES=${LANES:-12}
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -I$search -I$decode --top-module ${bench}_tb $params --Mdir "$work/$bench" -o sim $models $(bench_files $bench) \
    > "$work/$bench.build.log" 2>&1 || { tail -30 "$work/$bench.build.log"; exit 1; }
  "$work/$bench/sim" +verilator+seed+${SEED:-1} > "$work/$bench.log" 2>&1 || true
  grep -v "^- " "$work/$bench.log" | tail -4
  # the simulator's own report lines start with "- " and follow the verdict
  if ! grep -v "^- " "$work/$bench.log" | tail -1 | grep -qx "BENCH PASS" \
      || grep -q "%Error\|BENCH FAIL" "$work/$bench.log"; then
    echo "$bench: FAIL"
    status=1
  fi
done
exit $status
