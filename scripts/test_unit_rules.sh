#!/bin/bash
# The unit rules must fail on a copy of the RTL whose score buffer reads in
# every cycle.
set -u
work=build/checks/unit_rules_selftest
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/lss_rf_64x64.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
changed = re.sub(r"\.ren_in\s*\(ren\)", ".ren_in    (1'b1)", text, count=1)
if changed == text:
    sys.exit("the register file's read enable was not found")
open(path, "w").write(changed)
PYTHON
[ $? -eq 0 ] || { echo "FAIL  no broken RTL to test"; exit 1; }
output=$(python3 scripts/run_bench.py reset_npu_prob --rtl "$work/rtl" --work "$work" --define LSS_UNIT_RULES \
    --check unit_rules)
sed "s/^/  /" <<< "$output"
if ! grep -q "^FAIL  unit_rules/reset_npu_prob:" <<< "$output"; then
    echo "FAIL  the unit rules passed a score buffer that reads in every cycle"
    exit 1
fi
echo "PASS  the unit rules fail on a score buffer that reads in every cycle"
