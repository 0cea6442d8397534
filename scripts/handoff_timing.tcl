# The hand-off netlist, parasitics and constraints of one mode and corner,
# read by the timer as an integrator would. A top-level run takes the
# partitions by their timing views and must give the figures of the session
# that wrote the constraints and, in functional mode, those of the flow's
# final stage. A flat run reads the partition's netlist and parasitics under
# each instance.
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set flat [expr {[info exists ::env(PART_NETLIST)] && $::env(PART_NETLIST) ne ""}]
set scope [expr {$flat ? "flat" : "top"}]
set failed 0
proc result {ok name text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  handoff/%s/%s/%s/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $::scope $::mode $::corner $name $text]
}

set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)]
if {$flat} {
    lappend inputs $::env(PART_NETLIST) $::env(PART_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        exit 1
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
if {![link_design cody_lss]} {
    result 0 netlist "cody_lss does not link"
    exit 1
}
set partitions [get_cells -filter "ref_name == lss_part" *]
result [expr {[llength $partitions] == 4}] netlist "[llength $partitions] instances of lss_part"

read_sdc $::env(SDC)
read_spef $::env(TOP_SPEF)
if {$flat} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PART_SPEF)
    }
}

# every driven net has parasitics
set annotation [report_parasitic_annotation]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
} elseif {[string match "*unannotated*" $annotation] && ![regexp {Found 0 unannotated} $annotation]} {
    result 0 parasitics "the annotation report could not be read"
    exit 1
} else {
    set unannotated 0
}
result [expr {$unannotated == 0}] parasitics "$unannotated nets without parasitics"

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "handoff %s %s %s: setup slack %.1f, hold slack %.1f ps" $scope $mode $corner $setup $hold]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# paths between clk and ctrl_clk, which any skew between the two clock
# ports at the boundary adds to
foreach {from to} {clk ctrl_clk ctrl_clk clk} {
    foreach side {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        if {[llength $paths]} {
            puts [format "handoff %s %s %s: %s to %s, %s slack %.1f ps" $scope $mode $corner $from $to \
                [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
        }
    }
}

# figures to reproduce: name, expected, measured
proc compare {source name expected measured} {
    set gap [expr {abs($measured - $expected)}]
    result [expr {$gap <= $::tolerance}] "$source/$name" \
        [format "%.1f ps against %.1f ps, %.1f ps apart (at most %s)" $measured $expected $gap $::tolerance]
}
if {!$flat} {
    set found 0
    set file [open $::env(WRITER_FIGURES)]
    foreach line [split [read $file] \n] {
        if {[scan $line "%s %s setup %f hold %f" line_mode line_corner writer_setup writer_hold] == 4
                && $line_mode eq $mode && $line_corner eq $corner} {
            compare writer setup $writer_setup $setup
            compare writer hold $writer_hold $hold
            set found 1
        }
    }
    close $file
    if {!$found} {
        result 0 writer "no figures for $mode at $corner in $::env(WRITER_FIGURES)"
    }
    # setup at SS and hold at SS and FF of the flow's final stage
    if {$mode eq "func" && $corner in {slow fast}} {
        set file [open $::env(FLOW_LOG)]
        set text [read $file]
        close $file
        set pattern "8_final $corner: setup slack (\\S+) TNS \\S+, hold slack (\\S+) TNS"
        if {![regexp $pattern $text -> flow_setup flow_hold]} {
            result 0 flow "no 8_final $corner figures in $::env(FLOW_LOG)"
        } else {
            if {$corner eq "slow"} {
                compare flow setup $flow_setup $setup
            }
            compare flow hold $flow_hold $hold
        }
    }
}
exit $failed
