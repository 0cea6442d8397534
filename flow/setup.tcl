# kit and macro views, slow corner
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$::env(CELL_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
