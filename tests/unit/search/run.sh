#!/bin/sh
# Lint and unit testbenches of the sample buffer and the correlator bank (Verilator)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/search/unit}
here=$root/tests/unit/search
rtl=${RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

units="code_gen corr_lane smp_buffer srch_energy peak_sort finger_ctrl srch_window"
sources="$rtl/smp_buffer.sv $rtl/code_gen.sv $rtl/corr_lane.sv $rtl/srch_window.sv $rtl/srch_energy.sv
  $rtl/peak_sort.sv $rtl/finger_ctrl.sv $rtl/sram_sp.sv $here/clk_gate_standin.sv
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# lint, the macros' models aside
for unit in $units; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -DFUNCTIONAL --top-module $unit \
    $here/lint.vlt $sources 2>&1 | grep "%Warning\|%Error" && exit 1
done
echo "lint clean: $units"

status=0
benches=${BENCHES:-"code_gen smp_buffer peak_sort bank"}
for bench in $benches; do
  for lanes in ${LANES:-16}; do
    name=${bench}_$lanes
    params=
    [ "$bench" = bank ] && params=-GLANES=$lanes
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -I$here \
      --top-module ${bench}_tb $params --Mdir "$work/$name" -o sim \
      $sources "$here/${bench}_tb.sv" > "$work/$name.build.log" 2>&1 \
      || { tail -30 "$work/$name.build.log"; exit 1; }
    "$work/$name/sim" +verilator+seed+${SEED:-1} | tee "$work/$name.log"
    # the simulator's own report lines start with "- " and follow the verdict
    if ! grep -v "^- " "$work/$name.log" | tail -1 | grep -qx "BENCH PASS" \
        || grep -q "BENCH FAIL\|%Error" "$work/$name.log"; then
      echo "$name: FAIL"
      status=1
    fi
    [ "$bench" = bank ] || break
  done
done
exit $status
