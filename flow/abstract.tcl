source flow/setup.tcl
read_db $level_dir/4_place.odb

# the timing view of one corner, or else the LEF
if {[info exists ::env(VIEW)]} {
    read_sdc constraints/$level.view.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$::env(VIEW) $level_dir/${level}_$::env(VIEW).lib
} else {
    write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
