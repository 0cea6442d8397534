source flow/corners.tcl
read_db $level_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
noise_repair

# The routed layout is extracted and repaired in rounds: setup, hold and
# limits, each round routed and extracted again, and a round that loses is
# undone. Hold is judged here on the extracted tree, with a margin of its
# own for the difference between this extraction and sign-off's.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
source $::env(ECO_HOOKS)
routed_repair_closing $bottom $top $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $reports/7_eco_drc.rpt
check_antennas -report_file $reports/7_eco_antennas.rpt

write_db $level_dir/7_eco.odb
puts "7_eco: [count_violations $reports/7_eco_drc.rpt] routing violations"

# extraction refuses a layout with shorts; the report then takes the
# global routes' estimate
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "7_eco: no parasitics, extraction stopped: $message"
    estimate_parasitics -global_routing
}
set stage 7_eco
source flow/report.tcl
