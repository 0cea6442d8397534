#!/bin/bash
# The bank latency check must fail on a copy of the RTL whose return
# station takes the tap's valid one cycle later.
set -u
work=build/checks/bank_latency_selftest
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/lss_tap_station.v" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
stage = "  reg [`LSS_LANES-1:0] valid_late;\n\n  always @(posedge clk)\n    valid_late <= in_valid;\n\n"
changed = text.replace("      out_valid <= in_valid;", "      out_valid <= valid_late;", 1)
changed = changed.replace("  always @(posedge clk) begin", stage + "  always @(posedge clk) begin", 1)
if changed.count("valid_late") != 3:
    sys.exit("the station's valid register was not found")
open(path, "w").write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  no broken RTL to test"; exit 1; }
output=$(python3 scripts/check_bank_latency.py --rtl "$work/rtl" --work "$work")
grep "bank_0\|bank_latency:" <<< "$output" | sed "s/^/  /"
if ! grep -q "^FAIL  bank_latency/bank_0: 7 to 7" <<< "$output" || ! grep -q "^FAIL  bank_latency:" <<< "$output"; then
    echo "FAIL  the bank latency check passed a seven-cycle access"
    exit 1
fi
echo "PASS  the bank latency check fails on an extra stage"
