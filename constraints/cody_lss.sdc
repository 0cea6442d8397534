# timing_mode is func, shift or flow; flow leaves scan_en free so that the
# shift paths get hold repair at the functional clock
set core_period 714
if {$timing_mode eq "shift"} {
    set period 5000
} else {
    set period $core_period
}

# clocks
create_clock -name clk -period $period [get_ports clk]
if {$timing_mode eq "shift"} {
    create_clock -name ctrl_clk -period $period [get_ports ctrl_clk]
} else {
    create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
if {$timing_mode eq "func"} {
    # functional mode holds every scan mux on its data input
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # shift mode holds every scan mux on its chain input
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ctrl [at_mean_arrival ctrl_clk]

proc port_budget {clock delay patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# north
port_budget $core 320 noc_*
port_budget $ctrl 700 csr_*

# south
port_budget $core 285 feat_*
port_budget $core 250 prob_*

# through-bus
port_budget $core 285 npu_w_*
port_budget $core 285 npu_e_*

# scan, from the tester
set scan_budget [expr {0.2 * $period}]
port_budget $core $scan_budget {scan_in scan_out}
if {$timing_mode eq "func"} {
    # scan_en is held low, so the chain ends carry nothing in functional mode
    set_false_path -from [get_ports scan_in]
    set_false_path -to [get_ports scan_out]
} elseif {$timing_mode eq "flow"} {
    port_budget $core $scan_budget scan_en
    # scan_en changes only between shift and capture, with idle tester cycles
    # around each change, and the chain ends only shift, so in the flow these
    # ports are held to the 5 ns shift cycle less the tester's share; their
    # hold checks stay at the functional clock
    set_max_delay 4000 -from [get_ports {scan_en scan_in}]
    set_max_delay 4000 -to [get_ports scan_out]
}

# rst_n and ctrl_rst_n are asynchronous and reach only the first stage of
# their synchronizers, so the bound just keeps each wire within one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
# the synchronizers take any arrival time, so neither reset has a hold check
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the line cache macros have a typical view only: their arcs, and their
# setup and hold checks (a larger check is the pessimistic side of both),
# are derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_256x256]
