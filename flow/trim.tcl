source flow/corners.tcl
read_db $level_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
noise_repair
source $::env(ECO_HOOKS)
source $::env(EDIT_HOOKS)
# one SPEF read for each corner, as in the final stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/7_trim_before.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/7_trim_before.spef
}
foreach corner $corners {
    puts [format "7_trim before, %s: setup slack %.1f, hold slack %.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# Hold repair at global route pads nets by the global routes' estimate. On
# the extracted route some of that padding lies on late paths where hold
# has far more slack than the padding gives. On each path under the trim
# slack, hold buffers are taken out, the slowest first, until the path has
# gained what it lacks, while the delay taken out stays within the hold
# slack, less the hold margin, of every buffer taken out there.
proc delay_through {path inst} {
    set arrivals {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne "" && [get_full_name $cell] eq $inst} {
            lappend arrivals [get_property $point arrival]
        }
    }
    if {[llength $arrivals] != 2} {
        error "7_trim: $inst is not passed by one input and one output on its path"
    }
    return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

proc worst_hold_through {pin corner} {
    set worst ""
    foreach path [find_timing_paths -through $pin -path_delay min -scene $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set ::hold_path($corner) $path
        }
    }
    return $worst
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set trim_slack $::env(TRIM_SETUP_SLACK)
set late_paths [find_timing_paths -path_delay max -scene slow -slack_max $trim_slack \
    -group_path_count 2000 -endpoint_path_count 1]
set chosen [dict create]
set short 0
foreach path $late_paths {
    # hold buffers along the path, with their setup delay, hold slack and hold delay
    set buffers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_full_name $cell]
        if {![string match hold* $inst] || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            continue
        }
        set entry [dict create late [delay_through $path $inst]]
        foreach corner $corners {
            set slack [worst_hold_through $pin $corner]
            if {$slack eq ""} {
                error "7_trim: no hold path through $inst at $corner"
            }
            dict set entry hold_$corner $slack
            dict set entry delay_$corner [delay_through $::hold_path($corner) $inst]
        }
        dict set buffers $inst $entry
    }

    # the slowest first, until the path has what it lacks
    set lacks [expr {$trim_slack - [get_property $path slack]}]
    set order [lsort -real -decreasing -index 1 [lmap {inst entry} $buffers {list $inst [dict get $entry late]}]]
    set taken {}
    foreach item $order {
        if {[dict exists $chosen [lindex $item 0]]} {
            lappend taken [lindex $item 0]
            set lacks [expr {$lacks - [lindex $item 1]}]
        }
    }
    foreach item $order {
        if {$lacks <= 0} {
            break
        }
        set inst [lindex $item 0]
        if {[dict exists $chosen $inst]} {
            continue
        }
        set fits 1
        foreach corner $corners {
            set total [dict get $buffers $inst delay_$corner]
            set room [dict get $buffers $inst hold_$corner]
            foreach other $taken {
                set total [expr {$total + [dict get $buffers $other delay_$corner]}]
                set room [expr {min($room, [dict get $buffers $other hold_$corner])}]
            }
            if {$total > $room - $hold_margin} {
                set fits 0
            }
        }
        if {$fits} {
            lappend taken $inst
            dict set chosen $inst 1
            set lacks [expr {$lacks - [lindex $item 1]}]
        }
    }
    if {$lacks > 0} {
        incr short
    }
}
puts "7_trim: [llength $late_paths] paths under $trim_slack ps, [dict size $chosen] hold buffers to take out,\
    $short paths still short of it"

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
if {[dict size $chosen]} {
    routed_edits_begin
    remove_buffers {*}[dict keys $chosen]
    puts "7_trim: [routed_edits_finish $bottom $top $reports/7_trim_edit_drc.rpt]"
}

# then the routed repair again, to the ECO stage's margins
routed_repair_closing $bottom $top $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $reports/7_trim_drc.rpt
check_antennas -report_file $reports/7_trim_antennas.rpt

write_db $level_dir/7_trim.odb
puts "7_trim: [count_violations $reports/7_trim_drc.rpt] routing violations"

if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "7_trim: no parasitics, extraction stopped: $message"
    estimate_parasitics -global_routing
}
set stage 7_trim
source flow/report.tcl
