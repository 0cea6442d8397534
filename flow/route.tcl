source flow/corners.tcl
read_db $level_dir/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# detailed route
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/7_route_drc.rpt -verbose 1
check_antennas -report_file $reports/7_route_antennas.rpt

write_db $level_dir/7_route.odb

puts "7_route: [count_violations $reports/7_route_drc.rpt] routing violations"
