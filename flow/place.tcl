source flow/setup.tcl
read_db $level_dir/3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::env(LAYOUT_HOOKS)
noise_repair
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set density $::env(PLACE_DENSITY)

# first placement gives the scan order
# room beside each cell for pin access where the level asks for it
if {[info exists ::env(PLACE_PADDING)]} {
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
    set routability -routability_driven
}
global_placement -density $density {*}$routability
source flow/scan_stitch.tcl
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

# timing-driven placement with the chains in place
global_placement -density $density -timing_driven {*}$routability -incremental
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# setup repair with ideal clocks; hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $level_dir/4_place.odb
write_def $level_dir/4_place.def
write_verilog $level_dir/4_place.v

# results
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports/4_place_cells.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/4_place_setup.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
