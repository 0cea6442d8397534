source flow/corners.tcl
# the routed layout, after the repair on extracted wires where the level has one
read_db $level_dir/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# checks on the finished layout
check_routing $reports/8_final_drc.rpt
puts "8_final: [count_violations $reports/8_final_drc.rpt] routing violations"
check_antennas -report_file $reports/8_final_antennas.rpt

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $level_dir/8_final.odb
write_def $level_dir/8_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $level_dir/8_final.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
# Extraction refuses a layout with shorts; the layout is still written for
# sign-off, which reports the shorts, and no SPEF is left behind, so that
# the checks that need one fail.
file delete -force $level_dir/8_final.spef
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    puts "8_final: no parasitics, extraction stopped: $message"
    estimate_parasitics -global_routing
} else {
    write_spef $level_dir/8_final.spef
    foreach corner $corners {
        read_spef -corner $corner $level_dir/8_final.spef
    }
}
set stage 8_final
source flow/report.tcl
