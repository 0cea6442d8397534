# Stitch the scan flops into chains by location, after a first placement.
# Chains are cut from a serpentine order over bands of rows, so each chain
# covers one stretch of the die. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST)
set band [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $along $inst]
    }
}
set flops [lsort -integer -index 0 [lsort -real -index 1 $flops]]
set count [llength $flops]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains}]

    # chain input: the port's own net
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }

    for {set index $start} {$index < $end} {incr index} {
        set inst [lindex $flops $index 2]
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # chain output: the tied buffer ahead of the port takes the last stage
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set driver [lindex [lmap iterm [[$scan_out getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    puts "chain [expr {$port}]: [expr {$end - $start}] flops"
}

# tie cells that no port reads any more
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
