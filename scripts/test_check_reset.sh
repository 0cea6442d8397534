#!/bin/bash
# The reset check must fail on a copy of the RTL whose probability stream
# valid register has lost its reset.
set -u
work=build/checks/reset_selftest
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/lss_collect.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
changed = re.sub(r"if \(!prob_rst_n\)\s*prob_tvalid <= 1'b0;\s*else if \(load\)", "if (load)", text, count=1)
if changed == text:
    sys.exit("the valid register's reset was not found")
open(path, "w").write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  no broken RTL to test"; exit 1; }
output=$(python3 scripts/check_reset.py --rtl "$work/rtl" --work "$work")
grep "prob_tvalid\|four_state" <<< "$output" | sed "s/^/  /"
if ! grep -q "^FAIL  reset/prob_tvalid:" <<< "$output" || ! grep -q "^FAIL  four_state_reset_check" <<< "$output"; then
    echo "FAIL  the reset check passed a valid register without its reset"
    exit 1
fi
echo "PASS  the reset check fails on a valid register without its reset"
