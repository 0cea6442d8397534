# timing_mode is func, shift, flow or view. flow leaves scan_en free so
# that the shift paths get hold repair at the functional clock. view is flow
# without the input drivers, for the timing views that the top reads, since
# a driver on the clock port would count into every arc of the view.
if {$timing_mode eq "shift"} {
    set period 5000
} else {
    set period 714
}

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {$timing_mode eq "func"} {
    # functional mode holds every scan mux on its data input
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # shift mode holds every scan mux on its chain input
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
if {$timing_mode ne "view"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc port_budget {clock input output patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $input $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $output $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# registered on both sides: the top's flop and wire on one side of the
# budget, the partition's port path on the other
port_budget $core 160 130 {rst_n cfg_* pix_* req_* tap_* out_* sts_*}

# scan, straight from the top's ports
set scan_budget [expr {0.4 * $period}]
port_budget $core $scan_budget $scan_budget {scan_in scan_out}
if {$timing_mode eq "func"} {
    # scan_en is held low, so the chain ends carry nothing in functional mode
    set_false_path -from [get_ports scan_in]
    set_false_path -to [get_ports scan_out]
} elseif {$timing_mode in {flow view}} {
    port_budget $core $scan_budget $scan_budget scan_en
    # scan_en changes only between shift and capture, with idle tester cycles
    # around each change, and the chain ends only shift, so in the flow these
    # ports are held to the 5 ns shift cycle less the tester's share; their
    # hold checks stay at the functional clock
    set_max_delay 4000 -from [get_ports {scan_en scan_in}]
    set_max_delay 4000 -to [get_ports scan_out]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only: their arcs, and their setup
# and hold checks (a larger check is the pessimistic side of both), are
# derated by 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
