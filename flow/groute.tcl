source flow/corners.tcl
read_db $level_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
noise_repair
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# global route
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set stage 6_groute_first
source flow/report.tcl

# antennas
repair_antennas
check_antennas -report_file $reports/6_groute_antennas.rpt

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
# The global routes' estimate puts the top's clock arrivals over 100 ps
# later and 130 ps apart, where extraction of the routed tree finds them
# within 40 ps of the placement's estimate, so hold repair here pads paths
# that do not need it (14,506 buffers in T4). A level that sets
# HOLD_AT_GROUTE=0 keeps the clock stage's hold repair alone and mends hold
# on the extracted layout; the top's trials T5 and T6 did so, but their
# detailed routes did not converge, so both levels repair hold here.
# Hold between two clocks is left out here: clk's tree is mostly wire,
# which this estimate runs about 100 ps late, while ctrl_clk's root chain
# of balance buffers barely moves, so the padding went on paths that the
# extracted route times with room (T9: 11 hold buffers on the register
# block's path into the dispatcher, -74.8 ps of setup at sign-off). The
# repair on the extracted layout mends hold between the clocks.
# Paths from and to the ports are left out too where a level sets
# PORT_HOLD_AT_GROUTE=0: their budgets count from the mean clock arrival
# that the constraints took from the tree before this estimate, so the
# estimate's late arrivals at the capturing registers read as hold misses
# (T11: ten hold buffers on each feature input, 55 to 83 ps of hold slack
# left at FF at sign-off, and setup at SS missed by 0.38 ps there).
if {$::env(HOLD_AT_GROUTE)} {
    set clocks [all_clocks]
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} {
                set_false_path -hold -from $launch -to $capture
            }
        }
    }
    set port_hold [expr {![info exists ::env(PORT_HOLD_AT_GROUTE)] || $::env(PORT_HOLD_AT_GROUTE)}]
    if {!$port_hold} {
        set_false_path -hold -from [all_inputs]
        set_false_path -hold -to [all_outputs]
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch ne $capture} {
                unset_path_exceptions -hold -from $launch -to $capture
            }
        }
    }
    if {!$port_hold} {
        unset_path_exceptions -hold -from [all_inputs]
        unset_path_exceptions -hold -to [all_outputs]
    }
}
# the hold buffers drive wires too; their slew is repaired with a margin for
# what routing adds over the global route's estimate
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# a full route again gives the guides and the overflow of the repaired netlist
global_route -verbose

write_db $level_dir/6_groute.odb

# results
estimate_parasitics -global_routing
set stage 6_groute
source flow/report.tcl
