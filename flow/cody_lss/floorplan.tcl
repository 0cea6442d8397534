source flow/setup.tcl
read_verilog $level_dir/1_synth.v
link_design cody_lss
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# outline: partitions north and south, the line cache between them
set partition [$db findMaster lss_part]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]
set ram [$db findMaster fakeram7_256x256]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set margin 1.08
set channel 10.8
set spacing 5.4
set column 10.0
set gap_row 24.0
set row 0.27
set site 0.054
set m4_pitch 0.048

set core_width [snap [expr {2 * $part_width + $channel}] [expr {20 * $site}]]
set core_height [snap [expr {2 * $part_height + 2 * $spacing + 2 * $ram_height + $gap_row}] $row]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.2f x %.2f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan flops go in before the regions take their members
source flow/scan_swap.tcl

# partitions, one abstract in four orientations, each with its request and
# return pins on the edge that faces the line cache, near the middle
set north [expr {$margin + $core_height - $part_height}]
set east [expr {$margin + $core_width - $part_width}]
place_macro -macro_name u_part0 -location [list $margin $north] -orientation R0
place_macro -macro_name u_part1 -location [list $east $north] -orientation MY
place_macro -macro_name u_part2 -location [list $margin $margin] -orientation MX
place_macro -macro_name u_part3 -location [list $east $margin] -orientation R180

# banks: two upright macros facing across the bank's logic column, bank
# rows north (banks 0 to 3) and south (4 to 7) of the through-bus gap row,
# two banks on each side of the crossbar column. The outer banks stand at
# the core's edges, so the column takes all the width that the banks leave.
# Banks abut in pairs across the outer columns. The macros cover their whole
# outline with M4, so a pair keeps at least the wide-metal spacing of M4 apart.
set m4 [[$db getTech] findLayer M4]
set bank_gap [microns [$m4 getSpacing [$ram getWidth] [$ram getHeight]]]
puts [format "bank gap %.3f um" $bank_gap]
set center [expr {$die_width / 2}]
set bank_width [snap [expr {2 * $ram_width + $column + $bank_gap}] $site]
set crossbar [expr {$core_width - 4 * $bank_width - 2 * $margin}]
puts [format "crossbar column %.2f um" $crossbar]
set south_row [snap [expr {$margin + $part_height + $spacing}] $m4_pitch]
set north_row [snap [expr {$south_row + $ram_height + $gap_row}] $m4_pitch]
foreach bank {0 1 2 3 4 5 6 7} {
    set place [expr {$bank % 4}]
    if {$place < 2} {
        set left [expr {$center - $crossbar / 2 - (2 - $place) * $bank_width}]
    } else {
        set left [expr {$center + $crossbar / 2 + ($place - 2) * $bank_width}]
    }
    set left [expr {round($left / $site) * $site}]
    set bottom [expr {$bank < 4 ? $north_row : $south_row}]
    place_macro -macro_name u_bank$bank.u_low.u_macro -location [list $left $bottom] -orientation MY -exact
    place_macro -macro_name u_bank$bank.u_high.u_macro -location [list [expr {$left + $ram_width + $column}] $bottom] -orientation R0 -exact
}

# rows cut at the macros, taps and end caps; the thin strips between the
# partitions and the bank rows stay free for the partitions' port wires
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_height 5.4

# no cells in the channels between the partitions: a cell there could reach
# the ports below or above the partitions only along the die's edge, since
# the partitions leave the top only M7, which runs north and south
set dbu [$block getDbUnitsPerMicron]
set channel_left [expr {round(($margin + $part_width) * $dbu)}]
set channel_right [expr {round(($margin + $part_width + $channel) * $dbu)}]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
        lappend channel_rows [list [$box yMin] [$box yMax]]
        odb::dbRow_destroy $row
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMin] < $channel_left || [$box xMax] > $channel_right} {
        continue
    }
    foreach span $channel_rows {
        if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# regions: the two through-bus stations in the gap row. The placer keeps
# other cells out of a region, so the regions are cut to about three times
# the stations' area. The bank logic columns get no region, since the return
# path's buffers need room beside the bank registers.
proc region {name box prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr count
        }
    }
    puts "region $name: $count cells"
}
set gap_bottom [expr {$south_row + $ram_height}]
set station_length 24.0
# the stations cut the bus into three equal hops: port to A and B to port
# take what the port budgets leave, A to B a whole cycle
set third [expr {$die_width / 3}]
region station_a [list [expr {$third - $station_length / 2}] $gap_bottom [expr {$third + $station_length / 2}] $north_row] u_station_a.
set third [expr {$die_width - $third}]
region station_b [list [expr {$third - $station_length / 2}] $gap_bottom [expr {$third + $station_length / 2}] $north_row] u_station_b.

# pins: AXI north and the streams and scan south, both on M7 above and
# below the partitions; the through-bus west and east at the gap row
set gap_middle [expr {($gap_bottom + $north_row) / 2}]
set_io_pin_constraint -pin_names [get_ports {noc_* csr_* clk ctrl_clk rst_n ctrl_rst_n}] \
    -region top:[expr {$center - 100}]-[expr {$center + 100}]
set_io_pin_constraint -pin_names [get_ports {feat_* prob_* scan_*}] \
    -region bottom:[expr {$center - 120}]-[expr {$center + 120}]
set_io_pin_constraint -pin_names [get_ports npu_w_*] \
    -region left:[expr {$gap_middle - 40}]-[expr {$gap_middle + 40}]
set_io_pin_constraint -pin_names [get_ports npu_e_*] \
    -region right:[expr {$gap_middle - 40}]-[expr {$gap_middle + 40}]
place_pins -hor_layers {M4 M6} -ver_layers M7

write_db $level_dir/2_floorplan.odb
report_design_area
