# kit and macro views at the slow and fast corners
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
source $::env(LAYOUT_HOOKS)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports

# markers in a router's violation report; a missing report is an error
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
