# long nets go on the upper layers with set_net_routing, so that estimates,
# repairs and the router see the same wires; LONG_NET_UM and LONG_NET_LAYERS
# come from the level's settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span >= $::env(LONG_NET_UM)} {
        lappend long_nets [$net getName]
    }
}
puts "long nets: [llength $long_nets] of at least $::env(LONG_NET_UM) um on $::env(LONG_NET_LAYERS)"
set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
