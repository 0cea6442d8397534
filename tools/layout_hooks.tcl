# The tree builder bounds the slew at the register clock pins and the skew
# over all registers; without the bound it spends skew on timing.
proc build_clock_tree {slew skew} {
    clock_tree_synthesis -max_slew $slew -max_skew $skew
}

# the router's rule check on the finished layout, routing nothing
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# Crosstalk cures: the repairs buffer nets into or over hardened blocks for
# sharper edges, which no limit asks for. A level that sets NOISE_CURES
# turns them on or off; the setting is kept in the database.
proc noise_repair {} {
    if {[info exists ::env(NOISE_CURES)]} {
        set_signoff_parts -noise_cures $::env(NOISE_CURES)
    }
}

# Repair on the routed layout: setup, hold and limits on extracted wires,
# with routing and extraction again after each round, and rounds that lose
# undone.
proc routed_repair {bottom top hold_margin drc_report} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report]
}
