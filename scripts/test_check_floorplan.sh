#!/bin/bash
# The floorplan check must fail on a placed partition with a flipped
# register file, a request pin moved north and one chain cut.
set -u
placed=${1:-build/lss_part/4_place.def}
shift
broken=$(mktemp --suffix=.def)
trap 'rm -f "$broken"' EXIT
python3 - "$placed" "$broken" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- u_out_buf\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)
text = re.sub(r"(- req_valid\[0\] \+ NET .*?PLACED \( \d+ )(\d+)", lambda m: m[1] + "64800", text, count=1, flags=re.S)
text = re.sub(r"(- scan_in\[3\] \( PIN scan_in\[3\] \)) \([^)]*\)", r"\1", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
output=$(python3 scripts/check_floorplan.py lss_part "$broken" "$@")
for rule in macros/u_out_buf.u_macro pins/south pins/requests scan/chain_3; do
    if ! grep -q "^FAIL  $rule" <<< "$output"; then
        echo "FAIL  the check passed a broken $rule"
        exit 1
    fi
done
echo "PASS  the check fails on a broken macro, pin side and chain"
