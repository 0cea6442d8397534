set view $::env(VIEW)
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ROUTED_DIR)/cody_lss/8_final.odb

# Parasitics go in ahead of the constraints, as in sign-off, so that the
# port budgets count from the routed clock arrival. They are read again
# because the constraints' loads came later.
set spef $::env(ROUTED_DIR)/cody_lss/8_final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/cody_lss.view.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts [format "%s view: setup slack %.1f, hold slack %.1f ps" $view \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set library $::env(HANDOFF_DIR)/cody_lss_$view.lib
write_timing_model -library_name cody_lss_$view $library

# ports whose paths pass a line cache macro
set ports [lmap port [get_ports *] {get_full_name $port}]
set rams [get_cells -filter "ref_name == fakeram7_256x256" *]
set ram_inputs [get_pins -of_objects $rams -filter "direction == input && is_clock == 0"]
set ram_outputs [get_pins -of_objects $rams -filter "direction == output"]
set estimated {}
foreach object [concat [get_fanin -to $ram_inputs -startpoints_only -flat] \
        [get_fanout -from $ram_outputs -endpoints_only -flat]] {
    set name [get_full_name $object]
    if {$name in $ports && $name ni {clk ctrl_clk}} {
        dict set estimated $name 1
        dict set estimated [regsub {\[\d+\]$} $name {}] 1
    }
}
set names [lsort [lsearch -all -inline -not [dict keys $estimated] {*[[]*}]]
puts "[llength $names] ports and buses on paths through the line cache macros: $names"

# the path between registers that sets the view's minimum period
set worst [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins]] 0]
set period_through_ram 0
foreach point [get_property $worst points] {
    set instance [get_property [get_property $point pin] instance]
    if {$instance ne "" && [get_property $instance ref_name] eq "fakeram7_256x256"} {
        set period_through_ram 1
    }
}
puts [format "minimum period from %s to %s, slack %.1f ps, %s a line cache macro" \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [get_property $worst slack] [expr {$period_through_ram ? "through" : "not through"}]]
if {$period_through_ram} {
    dict set estimated clk 1
}

# The line cache macros have a typical view only, so the arcs through them
# are estimates at every corner. The library's comment and a comment at
# each such pin and bus say so.
set file [open $library]
set text [read $file]
close $file
if {[dict size $estimated]} {
    set note "Arcs of the pins marked in comments pass a line cache macro (fakeram7_256x256),\
        whose only view is typical, derated by 10%: they are estimates."
} else {
    set note "No arc passes a line cache macro (fakeram7_256x256, typical view only): every port\
        is registered ahead of and behind the macros, and the minimum period is set elsewhere."
}
set marked {}
foreach line [split $text \n] {
    if {[regexp {^(\s*)comment\s*:\s*"";} $line -> indent]} {
        set line "${indent}comment : \"$note\";"
    } elseif {[regexp {^(\s*)(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> indent kind name]
            && [dict exists $estimated $name]} {
        lappend marked "$indent/* estimate: arcs through fakeram7_256x256, typical view only */"
    }
    lappend marked $line
}
set file [open $library w]
puts -nonewline $file [join $marked \n]
close $file
