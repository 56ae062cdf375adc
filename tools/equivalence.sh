#!/bin/bash
# words: top, candidate netlist, synthesis stages, work folder, then the RTL sources
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work/in"
work=$(realpath "$work")
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    libs+=("$srams/${macro}_slow_1p08V_125C.lib")
done
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# outputs that only the netlist drives (REMOVE_PORTS, such as the stitched
# scan outputs) leave the reference, and become plain wires in the copy
remove_words=()
for port in ${REMOVE_PORTS:-}; do
    remove_words+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${remove_words[@]}" --ignore-assertions \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/net.v" ${REMOVE_PORTS:-} <<'PY'
import re
import sys
source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
kept = [name.strip() for name in header[1].split(",") if name.strip() not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in ports:
    text = re.sub(rf"^(\s*)output(\s[^;]*\b{re.escape(port)};)", r"\1wire\2", text, flags=re.M)
open(copy, "w").write(text)
PY
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# where the RTL leaves a value open (x, undriven, full_case), the netlist
# may take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# scan_en off: the scan muxes then pass the functional data
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
