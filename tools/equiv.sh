#!/bin/bash
# Proves a level's netlist equal to its RTL with eqcheck, scan held off.
# Usage: tools/equiv.sh LEVEL NETLIST
# Takes RTL_FILES, BLACKBOXES, CLOCKS, CELL_LIBS and MACRO_LIBS from the
# environment. eqcheck refuses paths through links and inputs in its own
# folder, so the job runs in the real folder, inputs one level below.
set -euo pipefail
level=$1
netlist=$(realpath "$2")
work=$(realpath -m "build/$level")/equiv
root=$PWD
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) realpath "$root/$1" ;;
    esac
}
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
    libs+=(--lib "$(absolute "$lib")")
done
boxes=()
for box in $BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
sources=()
for file in $RTL_FILES; do
    sources+=("$root/$file")
done

# reference without the scan outputs, which only the netlist drives
gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" -I "$root/rtl" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1

# synthesis stages guide the search
if [ -d "$root/build/$level/1_synth_stages" ]; then
    cp -r "$root/build/$level/1_synth_stages" in/stages
fi

# the netlist with scan_out turned into an inner wire
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out\s*,\s*", "", head, count=1), count=1)
rest = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PYTHON

quoted() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "[$out]"; }
lib_paths=()
for lib in $CELL_LIBS $MACRO_LIBS; do
    lib_paths+=("$(absolute "$lib")")
done
clock_count=$(wc -w <<< "$CLOCKS")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${lib_paths[@]}")"
    echo "mode: replace"
    # an x in the RTL (a constant, an undriven bit, a case without its
    # default) may take any value in the netlist
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: $(quoted $CLOCKS)"
    echo "constants: {scan_en: 0}"
    if [ "$clock_count" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -d in/stages ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: ${THREADS:-4}"
    echo "report_json: report.json"
    echo "budget_wall_s: ${EQUIV_SECONDS:-1200}"
} > job.yaml

status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
exit $status
