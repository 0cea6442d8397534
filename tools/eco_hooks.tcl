# The routed repair of the ECO stage, with the last gains taken too: where
# crowded wires keep a narrow miss open, nets that go round are shortened
# and late registers' clocks moved.
proc routed_repair_closing {bottom top setup_margin hold_margin drc_report} {
    repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -all_gains \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report]
}
