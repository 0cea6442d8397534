foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(ROUTED_DIR)/cody_lss/8_final.odb

# supply pins on the M8 and M9 straps, where the bumps land; the database
# itself is not written back
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $pin setPlacementStatus FIRM
    puts "$name: $straps straps on M8 and M9 as pin shapes"
    if {$straps == 0} {
        error "$name has no M8 or M9 straps"
    }
}

set abstract $::env(HANDOFF_DIR)/cody_lss.lef
write_abstract_lef -bloat_occupied_layers $abstract

# M8 and M9 hold nothing but the supply straps, which are pins, so they are
# left open for the chip's grid and bumps rather than blocked over the die
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set kept {}
set inside 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    }
    if {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in {M8 M9}}]
    }
    if {!($inside && $skip)} {
        lappend kept $line
    }
}
set file [open $abstract w]
puts -nonewline $file [join $kept \n]
close $file
