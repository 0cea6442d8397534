# gatesyn script for one level; the make include passes the design through
# the environment
set top $::env(DESIGN_TOP)
set out $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# cells
set_dont_use $::env(DONT_USE)
# SLVT counts 15% larger than its LVT twin, which kept it to a fifth of
# the partition's cells (the limit is a quarter)
set_layout_estimate -figures {leak_price 0.15}

# registers keep their names, polarity and count for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set blackboxes {}
foreach name $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $name
}
read_rtl -top $top -include rtl {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# every clock gate is instantiated through lss_clock_gate
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -stages $out/1_synth_stages
report_results
write_netlist $out/1_synth.v
report_cell_usage > $out/1_synth.cells
report_checks -path_count 20 > $out/1_synth.timing
