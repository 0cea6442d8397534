source flow/setup.tcl
read_verilog $level_dir/1_synth.v
link_design lss_part
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# core area from the synthesized cells at 62%, plus the register files and
# their halos
set utilization 0.62
set halo 2.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set core_area [expr {$cell_area / $utilization + $macro_area}]

# 232 rows give the top its 1.4:1 outline, with the two partitions of a
# band side by side across a channel of 10.8 um
set row 0.27
set site 0.054
set core_height [expr {232 * $row}]
set core_width [expr {ceil($core_area / $core_height / ($site * 20)) * $site * 20}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2, macros with halos %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# register files back to back on the north edge, left of the middle, with
# their pins (all on one side) facing the softmax on either side; the M4
# pins sit on the M4 tracks when the origin is on the 48 nm pitch
set m4_pitch 0.048
set middle [expr {$margin + round(0.4 * $core_width / $site) * $site}]
foreach inst $macros {
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set bottom [expr {floor(($margin + $core_height - $height) / $m4_pitch) * $m4_pitch}]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        place_macro -macro_name [$inst getName] -location [list [expr {$middle - $width}] $bottom] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $middle $bottom] -orientation MY -exact
    }
}

# rows cut at the halos, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# pins on the south edge, which faces the middle band as R0: requests and
# returns at the east end near the crossbar column, the rest west of them
set east [expr {$die_width - 2.0}]
set split [expr {0.55 * $die_width}]
set_io_pin_constraint -pin_names [concat [get_ports req_*] [get_ports tap_*]] \
    -region bottom:$split-$east
set_io_pin_constraint -pin_names [get_ports {clk rst_n cfg_* pix_* out_* sts_* scan_*}] \
    -region bottom:2.0-$split
place_pins -hor_layers M4 -ver_layers M5

source flow/scan_swap.tcl

write_db $level_dir/2_floorplan.odb
report_design_area
