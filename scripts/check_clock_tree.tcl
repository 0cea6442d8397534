# the routed clock tree of the top at one corner, a session a corner: every
# register clocked through the built tree, the clock-pin slew, and the
# registers on port paths near their clock's mean arrival
set corner $::env(CLOCK_CORNER)
set failed 0
proc result {ok name text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  clock_tree/%s/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $name $text]
}

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        exit 1
    }
}
foreach lib [list {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# own registers, without the macros and partitions
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ni $::env(MACRO_CELLS)} {
        dict set registers [get_full_name $cell] 1
    }
}

# registers on port paths: from each input forward to the first registers,
# from each output back to the last, through any logic
proc net_pins {net direction} {
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}
set port_registers {}
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }
    set forward [expr {[get_property $port direction] eq "input"}]
    set waiting [list [get_nets -quiet $name]]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach next [net_pins $net [expr {$forward ? "input" : "output"}]] {
            set cell [get_cells -quiet -of_objects $next]
            if {$cell eq ""} {
                continue
            }
            set cell_name [get_full_name $cell]
            if {[dict exists $seen $cell_name]} {
                continue
            }
            dict set seen $cell_name 1
            if {[dict exists $registers $cell_name]} {
                dict set port_registers $cell_name $name
            } elseif {[get_property $cell ref_name] ni $::env(MACRO_CELLS)} {
                foreach pin [get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"] {
                    lappend waiting [get_nets -quiet -of_objects $pin]
                }
            }
        }
    }
}
result [expr {[dict size $port_registers] > 0}] port_paths "[dict size $port_registers] registers on port paths"

foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set source_nets [lmap source [get_property $clock sources] {get_full_name $source}]
    set arrivals {}
    set untreed 0
    set worst_slew 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $registers $cell_name]} {
            continue
        }
        if {[get_full_name [get_nets -of_objects $pin]] in $source_nets} {
            incr untreed
        }
        dict set arrivals $cell_name [get_property $pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    set count [dict size $arrivals]
    if {$count == 0} {
        result 0 $clock_name/tree "no register is clocked"
        continue
    }
    result [expr {$untreed == 0}] $clock_name/tree "$untreed of $count registers on the clock port's own net"
    if {[info exists ::env(MAX_SLEW)]} {
        result [expr {$worst_slew <= $::env(MAX_SLEW)}] $clock_name/slew \
            [format "%.1f ps at most at register clock pins (limit %s)" $worst_slew $::env(MAX_SLEW)]
    }

    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
    set farthest 0
    set where none
    set near 0
    dict for {cell_name port} $port_registers {
        if {![dict exists $arrivals $cell_name]} {
            continue
        }
        incr near
        set distance [expr {abs([dict get $arrivals $cell_name] - $mean)}]
        if {$distance > $farthest} {
            set farthest $distance
            set where "$cell_name, on a path of $port"
        }
    }
    result [expr {$farthest <= $::env(PORT_SPREAD)}] $clock_name/port_registers \
        [format "%d registers, at most %.1f ps from the mean arrival of %.1f ps (limit %s): %s" \
            $near $farthest $mean $::env(PORT_SPREAD) $where]
}
exit $failed
