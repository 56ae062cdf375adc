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
libs+=(${EXTRA_LIBS:-})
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

# modules compared at their pins alone (BLACKBOXES, such as hardened blocks)
box_words=()
for box in ${BLACKBOXES:-}; do
    box_words+=(--blackbox "$box")
done

# Verilog models of library cells that the checker would take as boxes
# (CELL_MODELS, the pads at the chip) are read with the RTL and with the
# netlist, so that a reset or a constant at a port reaches the core. The
# netlist's copy leaves out the cells that the job drops (IGNORED_CELLS),
# because the checker refuses a module of such a name.
model_paths=""
for model in ${CELL_MODELS:-}; do
    copy=in/$(basename "$model")
    python3 - "$model" "$work/$copy" ${IGNORED_CELLS:-} <<'PY'
import re
import sys
source, copy, ignored = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for cell in ignored:
    text = re.sub(rf"^module\s+{re.escape(cell)}\b.*?^endmodule\s*", "", text, flags=re.M | re.S)
open(copy, "w").write(text)
PY
    model_paths+=", '$copy'"
done

gatesyn ref --top "$top" "${lib_words[@]}" "${remove_words[@]}" "${box_words[@]}" --ignore-assertions \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" ${CELL_MODELS:-}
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
# Box inputs that the box's own proof shows unread under the same constants
# (UNREAD_BOX_PINS, as MODULE/PIN) are left open in both copies, so they are
# not compared. The chip's scan segments end on the partitions' scan_in.
if [ -n "${UNREAD_BOX_PINS:-}" ]; then
    python3 - "$work/in/ref.v" "$work/in/net.v" $UNREAD_BOX_PINS <<'PY'
import re
import sys
files, pins = sys.argv[1:3], [word.split("/") for word in sys.argv[3:]]
for name in files:
    text = open(name).read()
    for module, pin in pins:
        def open_pin(match):
            return re.sub(rf"\.{re.escape(pin)}\s*\([^)]*\)", f".{pin}()", match[0])
        text, count = re.subn(rf"^\s*{re.escape(module)}\s+\S+\s*\(.*?\);", open_pin, text, flags=re.M | re.S)
        print(f"{name}: {pin} left open on {count} instances of {module}")
    open(name, "w").write(text)
PY
fi
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# where the RTL leaves a value open (x, undriven, full_case), the netlist
# may take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# scan_en off: the scan muxes then pass the functional data. CLOCKS, RESETS
# and CONSTANTS name the inputs; with several clocks the pulse guard is off,
# so crossings stay with the crossing check. IGNORED_CELLS are cells of the
# layout alone (bond pads, corners, supply pads).
clocks=(${CLOCKS:-clk})
join_map() { local words=(); for name in "$@"; do words+=("$name: 0"); done; local IFS=,; echo "{${words[*]}}"; }
extra_keys=""
if [ ${#clocks[@]} -gt 1 ]; then
    extra_keys="control_rule: off"
fi
quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
if [ -n "${IGNORED_CELLS:-}" ]; then
    ignored=$(printf "'%s', " $IGNORED_CELLS)
    extra_keys+="${extra_keys:+$'\n'}ignored_cells: [${ignored%, }]"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes'$model_paths]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
reset: $(join_map ${RESETS:-rst_n})
reset_cycles: 2
constants: $(join_map ${CONSTANTS:-scan_en})
${extra_keys:+$extra_keys
}hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
