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
