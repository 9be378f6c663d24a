#!/bin/bash
# Proves a layout netlist equal to the RTL with scan held off, scan outputs left out.
# usage: tools/equivalence.sh top netlist stages folder sources...
set -euo pipefail
top=$1 netlist=$2 stages=$3 folder=$4
shift 4

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=("$platform/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in ${EQUIVALENCE_MACROS:-512x32 256x32 256x16 64x64}; do
    libraries+=("$memories/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
libs=()
for library in "${libraries[@]}"; do
    libs+=(--lib "$library")
done

# The RTL leaves some values open (reads past the end of short tables), so an x of
# the reference may take any value; both sides start from the three resets.

# eqcheck refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level down.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" && mkdir -p "$work/in"
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
reset: {rst_core_n: 0, rst_smp_n: 0, rst_reg_n: 0}
reset_cycles: 3
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_smp, clk_reg]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: equivalence.json
log_file: equivalence.log
JOB
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -eq 0 ]; then
    echo "equivalence: PASS $netlist equals the RTL with scan_en at 0"
else
    echo "equivalence: FAIL with exit $status (2 is no answer, not a pass)"
fi
exit "$status"
