# An edit of the routed layout: the session opens before cells are taken
# out, and the changed cells and nets are then placed, routed and extracted.
proc routed_edits_begin {} {
    follow_edits
}

proc routed_edits_finish {bottom top drc_report} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report] \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    global_route -end_incremental
    return $result
}
