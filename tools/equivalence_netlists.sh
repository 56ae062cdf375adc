#!/bin/bash
# words: top, golden netlist, candidate netlist, work folder
# The synthesized netlist stands between the RTL and the layout's netlist:
# equivalence.sh proves it against the RTL with the synthesis stages as hints,
# and this proves the layout's netlist against it, which is quick because the
# layout only sizes, buffers and adds scan.
set -euo pipefail
top=$1
golden=$2
candidate=$3
work=$4

mkdir -p "$work/in"
work=$(realpath "$work")
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    libs+=("$srams/${macro}_slow_1p08V_125C.lib")
done
for lib in ${EXTRA_LIBS:-}; do
    libs+=("$(realpath "$lib")")
done

# outputs that only the layout's netlist drives (REMOVE_PORTS) become plain
# wires in both copies
python3 - "$golden" "$work/in/golden.v" "$candidate" "$work/in/candidate.v" ${REMOVE_PORTS:-} <<'PY'
import re
import sys
pairs = [(sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])]
ports = sys.argv[5:]
for source, copy in pairs:
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    kept = [name.strip() for name in header[1].split(",") if name.strip() not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s[^;]*\b{re.escape(port)};)", r"\1wire\2", text, flags=re.M)
    open(copy, "w").write(text)
PY

# box inputs that the box's own proof shows unread (UNREAD_BOX_PINS, as
# MODULE/PIN) are left open in both copies, as in equivalence.sh
if [ -n "${UNREAD_BOX_PINS:-}" ]; then
    python3 - "$work/in/golden.v" "$work/in/candidate.v" $UNREAD_BOX_PINS <<'PY'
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

# cell models (CELL_MODELS) go to both sides, without the cells that the job
# drops (IGNORED_CELLS)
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

# CLOCKS, RESETS and CONSTANTS as in equivalence.sh
clocks=(${CLOCKS:-clk})
join_map() { local words=(); for name in "$@"; do words+=("$name: 0"); done; local IFS=,; echo "{${words[*]}}"; }
extra_keys=""
if [ ${#clocks[@]} -gt 1 ]; then
    extra_keys="control_rule: off"
fi
if [ -n "${IGNORED_CELLS:-}" ]; then
    ignored=$(printf "'%s', " $IGNORED_CELLS)
    extra_keys+="${extra_keys:+$'\n'}ignored_cells: [${ignored%, }]"
fi
quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job_netlists.yaml" <<JOB
input_paths:
  - ['in/golden.v'$model_paths]
  - ['in/candidate.v'$model_paths]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
clock: [${clock_list%, }]
reset: $(join_map ${RESETS:-rst_n})
reset_cycles: 2
constants: $(join_map ${CONSTANTS:-scan_en})
${extra_keys:+$extra_keys
}budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'report_netlists.json'
log_file: 'eqcheck_netlists.log'
JOB
cd "$work"
eqcheck --config job_netlists.yaml
