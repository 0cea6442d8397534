#!/bin/bash
# The clock tree check must fail on a copy of the routed netlist in which one
# register takes its clock straight from the clock port.
set -u
work=build/checks/clock_tree_selftest
rm -rf "$work"
mkdir -p "$work"
python3 - build/cody_lss/8_final.v "$work/untreed.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
changed = re.sub(r"\.CLK\((clknet_\w+)\)", ".CLK(clk)", text, count=1)
if changed == text:
    sys.exit("no register clocked from the tree was found")
open(sys.argv[2], "w").write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  no broken netlist to test"; exit 1; }
output=$(make -s clock-tree-SS CLOCK_TREE_NETLIST="$work/untreed.v" CLOCK_TREE_LOG="$work/untreed.log")
sed "s/^/  /" <<< "$output"
if ! grep -q "^FAIL  clock_tree/SS/clk/tree: 1 of" <<< "$output"; then
    echo "FAIL  the clock tree check passed a register clocked from the port"
    exit 1
fi
echo "PASS  the clock tree check fails on a register clocked from the port"
