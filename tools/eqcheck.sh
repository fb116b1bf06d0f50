#!/bin/bash
# ---------------------------------------------------------------------------
# eqcheck.sh : the flow's last netlist against the RTL
# ---------------------------------------------------------------------------
# Arguments: flow folder, netlist, then the RTL files in order
set -euo pipefail
flow=$1
netlist=$2
shift 2
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_512x32_c2_bm_bist
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
      "$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib")

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
work=$(realpath "$flow")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top sqm_chip "${lib_flags[@]}" --threads "${THREADS:-8}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  $(for file in "$@"; do echo "$root/$file"; done) > "$work/ref.log" 2>&1
cp "$(realpath "$netlist")" "$work/in/net.v"
cp -r "$(realpath "$flow")/stages" "$work/in/stages"

# The checker keeps pad cells as boxes, whose outputs are free, so the held
# test pins would not reach the core. Pads become plain wires in both
# designs, and the supply pads go.
for design in "$work/in/ref.v" "$work/in/net.v"; do
  python3 - "$design" <<'PADS'
import re
import sys
path = sys.argv[1]
text = open(path).read()
def wire(match):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", match.group(3).strip(), re.S))
    if "p2c" in pins:
        return f"assign {pins['p2c']} = {pins['pad']} ;"
    if "c2p" in pins:
        return f"assign {pins['pad']} = {pins['c2p']} ;"
    return ""
text = re.sub(r"(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\)\s*;", wire, text, flags=re.S)
open(path, "w").write(text)
PADS
done

# Scan is compared in functional mode: the test pins are held low, which
# also keeps the chain ends off the readout pads they share. Both designs start
# from rst_n, since the ring stage keeps registers that no reset sets.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sqm_chip'
verilog_design2_top: 'sqm_chip'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['clk', 'adc_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 1500
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: exit $status, not proved equal (see $work/run.log)"
  exit 1
fi
echo "eqcheck: equivalent"
