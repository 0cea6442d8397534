#!/bin/bash
# The through-bus check must fail on a copy of the RTL whose stations each
# hold a beat one cycle more.
set -u
work=build/checks/bus_latency_selftest
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/lss_station.v" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
stage = """  reg         valid_late;
  reg [511:0] data_late;

  always @(posedge clk) begin
    valid_late <= valid;
    data_late <= data;
  end

  assign out_valid = valid_late;
  assign out_data = data_late;
"""
changed = text.replace("  assign out_valid = valid;\n  assign out_data = data;\n", stage, 1)
if changed == text:
    sys.exit("the station's outputs were not found")
open(path, "w").write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  no broken RTL to test"; exit 1; }
output=$(python3 scripts/check_bus_latency.py --rtl "$work/rtl" --work "$work")
grep "through_bus_latency" <<< "$output" | sed "s/^/  /"
if ! grep -q "^FAIL  through_bus_latency: 5 to 5 cycles" <<< "$output"; then
    echo "FAIL  the through-bus check passed a five-cycle bus"
    exit 1
fi
echo "PASS  the through-bus check fails on an extra stage in each station"
