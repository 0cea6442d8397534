#!/bin/bash
# The flat timing check must fail on a clock it cannot meet and on a
# missing partition SPEF.
set -u
layout=$1
libs=$2
work=build/flat_timing_selftest
mkdir -p "$work"
sed 's/^set core_period 714$/set core_period 200/' constraints/cody_lss.sdc > "$work/fast_clock.sdc"
{ echo 'set timing_mode func'; echo "source $work/fast_clock.sdc"; } > "$work/fast_clock.func.sdc"
grep -q 'core_period 200' "$work/fast_clock.sdc" || { echo "FAIL  flat_timing selftest: period not found"; exit 1; }

stage=${FLAT_STAGE:-8_final}
common=(TOP_NETLIST=build/cody_lss/$stage.v PART_NETLIST=build/lss_part/$stage.v
    TOP_SPEF=build/cody_lss/$stage.spef
    MACRO_LIBS="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
    CELL_LIBS="$libs" FLAT_CORNER=slow FLAT_CHECKS=setup)
status=0

env "${common[@]}" PART_SPEF=build/lss_part/$stage.spef FLAT_SDC=$work/fast_clock.func.sdc $layout scripts/flat_timing.tcl \
    > "$work/fast_clock.log" 2>&1
if [ $? -ne 0 ] && grep -q '^FAIL  flat_timing/slow/setup' "$work/fast_clock.log"; then
    echo "PASS  flat_timing selftest: a 200 ps clock fails setup"
else
    echo "FAIL  flat_timing selftest: a 200 ps clock did not fail setup"
    status=1
fi

env "${common[@]}" PART_SPEF=$work/missing.spef FLAT_SDC=constraints/cody_lss.func.sdc $layout scripts/flat_timing.tcl \
    > "$work/missing.log" 2>&1
if [ $? -ne 0 ] && grep -q '^FAIL  flat_timing/slow/inputs' "$work/missing.log"; then
    echo "PASS  flat_timing selftest: a missing partition SPEF fails"
else
    echo "FAIL  flat_timing selftest: a missing partition SPEF did not fail"
    status=1
fi
exit $status
