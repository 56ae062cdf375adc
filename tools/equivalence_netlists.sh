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
lib_words=(--lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    lib_words+=(--lib "$srams/${macro}_slow_1p08V_125C.lib")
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

cd "$work"
eqcheck in/golden.v in/candidate.v --top "$top" "${lib_words[@]}" --mode replace --reset-cycles 2 \
    --const scan_en=0 --clock clk --reset rst_n=0 --threads "${THREADS:-4}" --wall 900 \
    --report report_netlists.json --log eqcheck_netlists.log
