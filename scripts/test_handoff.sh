#!/bin/bash
# The hand-off read-back must fail on a GDS, an abstract and a slow timing
# view cut off halfway, on a missing parasitics file, on the shift mode's
# constraints given as the functional mode's, and on a hold figure to
# reproduce that is 10 ps off.
set -u
make=$1
handoff=$2
work=$handoff/selftest
rm -rf "$work"
mkdir -p "$work"
status=0

half() {
    head -n $(( $(wc -l < "$1") / 2 )) "$1" > "$2"
}
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
        echo "PASS  handoff selftest: $name fails"
    else
        echo "FAIL  handoff selftest: $name did not fail"
        status=1
    fi
}

head -c $(( $(stat -c %s "$handoff/cody_lss.gds") / 2 )) "$handoff/cody_lss.gds" > "$work/truncated.gds"
expect_failure truncated_gds '^FAIL  handoff/gds' \
    $make handoff-check-gds HANDOFF_CHECK_DIR="$work/truncated_gds" HANDOFF_GDS="$work/truncated.gds"

half "$handoff/cody_lss.lef" "$work/truncated.lef"
expect_failure truncated_lef '^FAIL  handoff/lef' \
    $make handoff-check-views HANDOFF_CHECK_DIR="$work/truncated_lef" HANDOFF_LEF="$work/truncated.lef"

half "$handoff/cody_lss_slow.lib" "$work/cody_lss_slow.lib"
expect_failure truncated_lib '^FAIL  handoff/cody_lss_slow' \
    $make handoff-check-views HANDOFF_CHECK_DIR="$work/truncated_lib" HANDOFF_LIBS="$work/cody_lss_slow.lib"

expect_failure missing_spef '^FAIL  handoff/top/func/slow/inputs' \
    $make handoff-check-top-func-slow HANDOFF_CHECK_DIR="$work/missing_spef" HANDOFF_SPEF_DIR="$work"

cp "$handoff/cody_lss_shift_slow.sdc" "$work/cody_lss_func_slow.sdc"
expect_failure other_mode '^FAIL  handoff/top/func/slow/writer/setup' \
    $make handoff-check-top-func-slow HANDOFF_CHECK_DIR="$work/other_mode" HANDOFF_SDC_DIR="$work"

awk '$1 == "func" && $3 == "setup" { $6 += 10 } { print }' "$handoff/logs/cody_lss_func_fast.slack" \
    > "$work/cody_lss_func_fast.slack"
expect_failure hold_figure '^FAIL  handoff/top/func/fast/writer/hold' \
    $make handoff-check-top-func-fast HANDOFF_CHECK_DIR="$work/hold_figure" HANDOFF_FIGURES_DIR="$work"
exit $status
