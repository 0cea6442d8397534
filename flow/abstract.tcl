source flow/setup.tcl
read_db $level_dir/8_final.odb

# the timing view of one corner, on the tree and the extracted wires, or
# else the LEF
if {[info exists ::env(VIEW)]} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.view.sdc
    set_propagated_clock [all_clocks]
    read_spef $level_dir/8_final.spef
    write_timing_model -library_name ${level}_$::env(VIEW) $level_dir/${level}_$::env(VIEW).lib
} else {
    write_abstract_lef -bloat_occupied_layers $level_dir/$level.strips.lef
}
