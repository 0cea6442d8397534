#!/bin/bash
# The floorplan check must fail on a placed partition with a flipped
# register file, a request pin moved north, one chain cut, two flops taken
# out of another chain, SLVT for a third of its LVT cells and twice its
# synthesized cells; on a request pin one database unit west of the
# requests' region (and not on one at its edge); and on a placed top with two partitions moved off their
# channels and one partition chain cut at its pin.
set -u
placed=${1:-build/lss_part/4_place.def}
synthesized=${2:-build/lss_part/1_synth.v}
top=${3:-build/cody_lss/4_place.def}
shift 3
work=build/checks/floorplan_selftest
mkdir -p "$work"

python3 - "$placed" "$synthesized" "$work" <<'PYTHON' || { echo "FAIL  no broken partition to test"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()

# req_bank[0] at the west edge of the requests' region, then a unit west of it
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
width = int(re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text)[1])
edge = round(0.55 * width)
for name, x in (("edge", edge), ("west", edge - 1)):
    moved, count = re.subn(r"(- req_bank\[0\] \+ NET .*?PLACED \( )(\d+)", lambda m: m[1] + str(x), text, count=1,
                           flags=re.S)
    if not count:
        sys.exit(1)
    open(f"{sys.argv[3]}/part_{name}.def", "w").write(moved)

text = re.sub(r"(- u_out_buf\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)
text = re.sub(r"(- req_valid\[0\] \+ NET .*?PLACED \( \d+ )(\d+)", lambda m: m[1] + "64800", text, count=1, flags=re.S)
text = re.sub(r"(- scan_in\[3\] \( PIN scan_in\[3\] \)) \([^)]*\)", r"\1", text, count=1)

# a chain whose input reaches its first flop directly (placement may buffer
# the others) starts at its third flop
def follower(flop):
    net = re.search(rf"^    - (\S+) [^;]*\( {re.escape(flop)} QN \)[^;]*;", text, re.M | re.S)
    return re.search(r"\( (\S+) SI \)", net[0])[1], net
start = next(filter(None, (re.search(rf"^    - scan_in\[{k}\] \( PIN scan_in\[{k}\] \) \( (\S+) SI \)", text, re.M)
                          for k in (1, 0, 2, 4, 5, 6, 7))), None)
if not start:
    sys.exit(1)
second, _ = follower(start[1])
third, net = follower(second)
cut = net[0].replace(f" ( {third} SI )", "", 1)
text = text[:net.start()] + cut + text[net.end():]
text = text.replace(start[0], start[0].replace(f"( {start[1]} SI )", f"( {third} SI )"), 1)

# every third LVT cell as its SLVT twin
count = iter(range(10 ** 9))
def twin(match):
    return match[1] + "_SL " if next(count) % 3 == 0 else match[0]
components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S)
swapped = re.sub(r"^(    - \S+ (?!TAPCELL)\w+_ASAP7_75t)_L ", twin, components[0], flags=re.M)
text = text.replace(components[0], swapped, 1)
open(f"{sys.argv[3]}/part.def", "w").write(text)

netlist = open(sys.argv[2]).read()
open(f"{sys.argv[3]}/part_synth.v", "w").write(netlist + netlist)
PYTHON

python3 - "$top" "$work" <<'PYTHON' || { echo "FAIL  no broken top to test"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(- u_part1 lss_part \+ FIXED \( )(\d+)", lambda m: m[1] + str(int(m[2]) + 2000), text, count=1)
text = re.sub(r"(- u_part3 lss_part \+ FIXED \( \d+ )(\d+)", lambda m: m[1] + str(int(m[2]) - 7000), text, count=1)
text, cuts = re.subn(r" \( u_part1 scan_in\[2\] \)", "", text, count=1)
if not cuts:
    sys.exit(1)
open(f"{sys.argv[2]}/top.def", "w").write(text)
PYTHON

part_output=$(python3 scripts/check_floorplan.py lss_part "$work/part.def" "$@" --synth "$work/part_synth.v")
edge_output=$(python3 scripts/check_floorplan.py lss_part "$work/part_edge.def" "$@")
west_output=$(python3 scripts/check_floorplan.py lss_part "$work/part_west.def" "$@")
top_output=$(python3 scripts/check_floorplan.py cody_lss "$work/top.def" "$@")
failed=0
for rule in macros/u_out_buf.u_macro pins/south pins/requests scan/chain_3 scan/lengths vt/slvt_share \
        utilization/start; do
    if ! grep -q "^FAIL  $rule" <<< "$part_output"; then
        echo "FAIL  the check passed a broken $rule"
        failed=1
    fi
done
if ! grep -q "^FAIL  pins/requests" <<< "$west_output"; then
    echo "FAIL  the check passed a request pin west of the requests' region"
    failed=1
fi
if ! grep -q "^PASS  pins/requests" <<< "$edge_output"; then
    echo "FAIL  the check failed a request pin on the west edge of the requests' region"
    failed=1
fi
for rule in channels/u_part0_u_part1 channels/u_part3_banks scan/count; do
    if ! grep -q "^FAIL  $rule" <<< "$top_output"; then
        echo "FAIL  the check passed a broken $rule"
        failed=1
    fi
done
grep -h "^FAIL  \(scan/lengths\|scan/count\|vt/\|utilization/start\|channels/\)" <<< "$part_output
$top_output" | sed "s/^/  /"
[ $failed = 0 ] || exit 1
echo "PASS  the check fails on a broken macro, pin side, chain, chain length, chain count, SLVT share,"
echo "      start utilization, channel and a request pin a unit out of its region"
