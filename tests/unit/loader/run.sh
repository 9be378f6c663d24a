#!/bin/sh
# Lint and unit testbenches of msg_check and tl_loader (Verilator), and the jump's field check
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/loader/unit}
mkdir -p "$work"
rtl=$root/rtl
here=$root/tests/unit/loader
status=0

verilator --lint-only -Wall -Wno-DECLFILENAME --top-module msg_check "$rtl/msg_check.sv" "$here/clk_gate_standin.sv"
verilator --lint-only -Wall -Wno-DECLFILENAME --top-module tl_loader "$rtl/tl_loader.sv" "$here/clk_gate_standin.sv"

for bench in tl_loader msg_check; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${bench}_tb --Mdir "$work/$bench" -o sim \
    "$rtl/$bench.sv" "$here/clk_gate_standin.sv" "$here/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1 \
    || { tail -30 "$work/$bench.build.log"; exit 1; }
  "$work/$bench/sim" +verilator+seed+${SEED:-1} | tee "$work/$bench.log"
  if grep -q "BENCH FAIL" "$work/$bench.log" || [ "$(grep -v '^- ' "$work/$bench.log" | tail -1)" != "BENCH PASS" ]; then
    status=1
  fi
done
python3 "$here/field_check.py" > "$work/field_check.log" || status=1
cat "$work/field_check.log"
exit $status
