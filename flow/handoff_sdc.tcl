set mode $::env(MODE)
set corner $::env(CORNER)

# The constraints are written by the timer, with one corner loaded, as
# sign-off reads them. The layout tool times an output delay that has a
# -reference_pin from the register's early clock arrival, where the timer
# takes its late one, and it keeps the data pins of scan flops timed under
# scan_en = 1; with three corners loaded it also picks one reference
# register for all of them. Each of these moved the figures to reproduce
# away from the integrator's.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(ROUTED_DIR)/cody_lss/8_final.v
link_design cody_lss

# Parasitics go in ahead of the constraints, so that the port budgets count
# from the routed clock arrival, and again after them for the loads.
set spef $::env(ROUTED_DIR)/cody_lss/8_final.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/cody_lss.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set constraints $::env(HANDOFF_DIR)/cody_lss_${mode}_$corner.sdc
write_sdc -digits 4 $constraints

# Drivers are written with the library's name, which differs between corners.
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell[^\n]*) -library \S+} $text {\1} text
set file [open $constraints w]
puts -nonewline $file "# $mode mode at the $corner corner: port budgets count from the clock arrival\n"
puts -nonewline $file "# of this corner, so the file serves no other\n"
puts -nonewline $file $text
close $file

# the figures that the read-back must reproduce from the written file
set figures [open $::env(HANDOFF_DIR)/logs/cody_lss_${mode}_$corner.slack w]
set line [format "%s %s setup %.1f hold %.1f" $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $line
puts $figures $line
set line [format "%s %s arrival clk %.1f ctrl_clk %.1f" $mode $corner \
    [mean_clock_arrival clk] [mean_clock_arrival ctrl_clk]]
puts $line
puts $figures $line
close $figures
foreach clock {clk ctrl_clk} {
    set pattern [string map [list CLOCK $clock] {get_clocks \{CLOCK\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}}]
    if {[regexp -line $pattern $text -> pin]} {
        puts "$mode $corner reference register of $clock: $pin"
    }
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
