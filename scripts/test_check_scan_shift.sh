#!/bin/bash
# The scan shift check must fail on a partition netlist whose chain 3 skips
# its first flop, and pass the other chains.
set -u
netlist=${1:-build/lss_part/4_place.v}
stitch_log=${2:-build/lss_part/4_place.log}
work=build/checks/scan_shift_selftest
mkdir -p "$work"
python3 - "$netlist" "$work/broken.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r"\.QN\((\S+?)\),[^;]*?\.SI\(scan_in\[3\]\)\);", text)
follower = first and re.search(rf"\.SI\({re.escape(first[1])}\)\);", text)
if not follower:
    sys.exit("no direct link after scan_in[3] to break")
text = text[:follower.start()] + ".SI(scan_in[3]));" + text[follower.end():]
open(sys.argv[2], "w").write(text)
PYTHON
[ -s "$work/broken.v" ] || { echo "FAIL  no broken netlist to test"; exit 1; }
output=$(python3 scripts/check_scan_shift.py lss_part "$work/broken.v" "$stitch_log" --work "$work")
grep "chain_3\|simulation" <<< "$output" | sed "s/^/  /"
if ! grep -q "^FAIL  scan_shift/chain_3" <<< "$output" || ! grep -q "^FAIL  scan_shift_simulation" <<< "$output"; then
    echo "FAIL  the scan shift check passed a chain that skips a flop"
    exit 1
fi
if ! grep -q "^PASS  scan_shift/chain_2" <<< "$output"; then
    echo "FAIL  the scan shift check failed an intact chain"
    exit 1
fi
echo "PASS  the scan shift check fails on a chain that skips a flop"
