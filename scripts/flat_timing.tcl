# flat timing of the top with all four partitions linked in, one corner a
# session; the environment gives the corner's Liberty, the two netlists,
# the two SPEF files and what to check
set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set failed 0
proc result {ok name text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  flat_timing/%s/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $name $text]
}

foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF)] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        exit 1
    }
}

foreach lib [list {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cody_lss

# parasitics: the top's, and the partition's under each instance
read_spef $::env(TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == lss_part" *] {get_full_name $cell}]]
foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
}
result [expr {[llength $partitions] == 4}] partitions "[llength $partitions] instances of lss_part: $partitions"

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's port budgets count from the mean clock arrival at its own
# registers, as sign-off takes it with the partitions as macros. Linked
# flat, the mean takes in the partitions' registers too (274.6 against
# 318.1 ps at FF on T13), which moves every budget, so the ports are left
# to the sign-off slack check, and this session judges the paths between
# registers and macros of both levels.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# every net with a load has parasitics
set annotation [report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set unannotated 0
    if {![regexp {Found 0 unannotated} $annotation] && [string match "*unannotated*" $annotation]} {
        result 0 parasitics "the annotation report could not be read"
        exit 1
    }
}
result [expr {$unannotated == 0}] parasitics "$unannotated nets without parasitics"

# setup and hold over both levels
if {"setup" in $checks} {
    set slack [sta::worst_slack_cmd max]
    report_checks -path_delay max -group_path_count 5 -digits 1 -format end
    report_checks -path_delay max -digits 1
    result [expr {$slack >= 0}] setup [format "worst slack %.1f ps" [expr {$slack * 1e12}]]
}
if {"hold" in $checks} {
    set slack [sta::worst_slack_cmd min]
    report_checks -path_delay min -group_path_count 5 -digits 1 -format end
    report_checks -path_delay min -digits 1
    result [expr {$slack >= 0}] hold [format "worst slack %.1f ps" [expr {$slack * 1e12}]]
}
exit $failed
