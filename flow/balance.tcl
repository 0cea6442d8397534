# Each clock's tree is balanced on its own. A clock with fewer registers
# gets a chain of buffers at its root until its registers' mean arrival
# (hardened blocks left out) meets that of the clock with the most, since
# data run between the clocks both ways. The parasitics argument names the
# estimate that the arrivals are read on: placement or global_routing.
proc register_arrivals {clock} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_clocks {parasitics} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set main_clock {}
    set most 0
    foreach clock [all_clocks] {
        set count [llength [register_arrivals $clock]]
        if {$count > $most} {
            set most $count
            set main_clock $clock
        }
    }
    set target [mean [register_arrivals $main_clock]]
    foreach clock [all_clocks] {
        if {$clock eq $main_clock} {
            continue
        }
        set name [get_name $clock]
        if {[llength [get_ports -quiet $name]] == 0} {
            continue
        }
        set root [$block findNet $name]
        set driven [lindex [$root getITerms] 0]
        set place [lmap value [lrange [$driven getAvgXY] 1 2] {expr {double($value) / $microns}}]
        for {set count 0} {$count < $::env(CLOCK_BALANCE_MOST)} {incr count} {
            set arrival [mean [register_arrivals $clock]]
            if {$arrival >= $target - $::env(CLOCK_BALANCE_STEP) / 2.0} {
                break
            }
            insert_buffer -net $name -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -location $place \
                -buffer_name clkbuf_balance_$name -net_name clknet_balance_$name
            estimate_parasitics -$parasitics
        }
        puts [format "%s: %d buffers added at the root, registers at %.1f ps, %s's at %.1f ps" $name $count \
            [mean [register_arrivals $clock]] [get_name $main_clock] $target]
    }
}
