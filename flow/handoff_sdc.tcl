set mode $::env(MODE)
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}

# The written constraints hold one reference register for the port budgets,
# the one nearest the mean clock arrival at all three corners, so one file
# serves every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ROUTED_DIR)/cody_lss/8_final.odb

set spef $::env(ROUTED_DIR)/cody_lss/8_final.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/cody_lss.$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $spef
}
set constraints $::env(HANDOFF_DIR)/cody_lss_$mode.sdc
write_sdc -digits 4 $constraints

# The drivers are written with the slow library's name, which a session at
# another corner lacks. Without it the timer takes the buffer of whatever
# corner it has loaded.
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $constraints w]
puts -nonewline $file $text
close $file

# the figures that the timer must reproduce from the written file
set figures [open $::env(HANDOFF_DIR)/logs/cody_lss_$mode.slack w]
foreach corner $corners {
    set line [format "%s %s setup %.1f hold %.1f" $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    puts $line
    puts $figures $line
    set line [format "%s %s arrival clk %.1f ctrl_clk %.1f" $mode $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival ctrl_clk $corner]]
    puts $line
    puts $figures $line
}
close $figures
