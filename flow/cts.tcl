source flow/corners.tcl
read_db $level_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
noise_repair
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# port buffers
buffer_ports
detailed_placement

# The memories' clock pins leave the clock net while the tree is built.
# Left on, the builder gives them a macro tree of their own and clocks them
# well ahead of the registers around them.
set memory_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp "^($::env(MEMORY_MASTERS))\$" [$master getName]]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            set iterm [$block findITerm [get_full_name $pin]]
            dict lappend memory_clocks [$inst getName] $iterm
            $iterm disconnect
        }
    }
}

# tree
build_clock_tree $::env(CLOCK_SLEW) $::env(CLOCK_SKEW)

# Leaf nets are those that a single-input cell of the tree drives into
# register clock pins. A leaf behind a clock gate or an odd number of
# inverters is left out, since a memory hung there would be gated or clocked
# on the falling edge.
proc clock_parity {net} {
    set parity 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return -1
        }
        if {[regexp {INV} [[$inst getMaster] getName]]} {
            set parity [expr {1 - $parity}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $parity
}
# A hardened block's clock pin is no register: its net runs ahead of the
# registers by the block's own tree, so it is no leaf for a memory.
set leaves {}
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] == 1 && [clock_parity [[lindex $inputs 0] getNet]] == 0} {
        dict set leaves $net [lrange [$driver getAvgXY] 1 2]
    }
}

# Each memory gets a buffer of its own at its clock pins, fed from the
# nearest leaf net, so that it is clocked with the registers around it, a
# buffer's delay after them. A memory clock pin loads as much as fifty
# register clock pins.
dict for {name iterms} $memory_clocks {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best inf
    dict for {net place} $leaves {
        lassign $place leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $nearest
        lappend pins $name/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins $pins \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name clkbuf_memory -net_name clknet_memory
    puts "$name: clock from [$nearest getName]"
}
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/balance.tcl
balance_clocks placement
detailed_placement
estimate_parasitics -placement

set stage 5_cts_tree
source flow/report.tcl

# Repair at both corners. Each cell keeps its threshold voltage, since
# resizing the whole netlist here took the SLVT share from 21% to 26% of
# the cells.
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
detailed_placement
check_placement -verbose

write_db $level_dir/5_cts.odb

# results
estimate_parasitics -placement
set stage 5_cts
source flow/report.tcl
report_cts -out_file $reports/5_cts_tree.rpt
