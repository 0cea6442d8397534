# The tree builder bounds the slew at the register clock pins and the skew
# over all registers; without the bound it spends skew on timing.
proc build_clock_tree {slew skew} {
    clock_tree_synthesis -max_slew $slew -max_skew $skew
}

# the router's rule check on the finished layout, routing nothing
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}
