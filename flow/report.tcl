# setup at the slow corner, hold at both
foreach corner $corners {
    puts [format "%s %s: setup slack %.1f TNS %.1f, hold slack %.1f TNS %.1f ps" $stage $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scene slow -group_path_count 10 -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scene slow -group_path_count 10 -digits 1 > $reports/${stage}_hold_slow.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 1 > $reports/${stage}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt

# clock: latency spread, skew and the slowest register clock pin
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
}
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "%s: clock pin slew %.1f ps at most" $stage $clock_slew]

report_design_area
report_cell_usage > $reports/${stage}_cells.rpt
