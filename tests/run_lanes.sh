#!/bin/bash
# Search runs of the RTL at LANES = 12 and 20, outside sign-off.
# SIMULATOR is the simulator's command, as the tools make include gives it.

set -u
cd "$(dirname "$0")/.."

if [ -z "${SIMULATOR:-}" ]; then
  echo "run_lanes: SIMULATOR is not set" >&2
  exit 2
fi

work=build/lanes
mkdir -p "$work"

# RTL, the kit's memory and cell models, and the bench under its wrapper top
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
' > "$work/files.f" || exit 2
for model in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  echo "$memories/$model.v" >> "$work/files.f"
done
echo "$cells/sg13g2_udp.v" >> "$work/files.f"
echo "$cells/sg13g2_stdcell.v" >> "$work/files.f"
for bench in regen_sync_tb_pkg reg_master smp_driver tl_monitor regen_sync_tb regen_sync_lanes_tb; do
  echo "tb/$bench.sv" >> "$work/files.f"
done

# the core period of the design file
period=$(python3 scripts/core_period.py design.json) || exit 2

status=0
for lanes in 12 20; do
  for test in ${LANES_TESTS:-full_scale two_searches}; do
    log="$work/lanes_${lanes}_${test}.log"
    $SIMULATOR -f "$work/files.f" -DFUNCTIONAL --top regen_sync_lanes_tb -GLANES=$lanes \
      +test=$test +period_ns=$period > "$log" 2>&1
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
        && grep -q "^FIGURE lanes $lanes\$" "$log"; then
      echo "LANES=$lanes $test: pass, $(grep '^FIGURE pass_cycles' "$log" | tail -n 1)"
    else
      echo "LANES=$lanes $test: FAIL, see $log"
      status=1
    fi
  done
done
exit $status
