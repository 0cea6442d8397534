# The hand-off abstract and timing views of the top, read by the layout
# tool as an integrator's floorplan would read them
set failed 0
proc result {ok name text} {
    global failed
    if {!$ok} {
        set failed 1
    }
    puts [format "%s  handoff/%s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}

foreach file [list $::env(HANDOFF_LEF) {*}$::env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        exit 1
    }
}

# abstract: outline, signal pins, supply pins on M8 and M9, obstructions
read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
    result 0 lef "read_lef stopped: $message"
    exit 1
}
set master [[ord::get_db] findMaster cody_lss]
if {$master eq "NULL"} {
    result 0 lef "no macro cody_lss in $::env(HANDOFF_LEF)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set outline [split $::env(OUTLINE) x]
result [expr {abs($width - [lindex $outline 0]) < 0.001 && abs($height - [lindex $outline 1]) < 0.001}] \
    lef/outline [format "%.3f x %.3f um, routed die %s um" $width $height $::env(OUTLINE)]

set signals {}
set supplies {}
set shapeless {}
foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    if {![dict size $layers]} {
        lappend shapeless [$term getName]
    }
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [lsort [dict keys $layers]]
    } else {
        lappend signals [$term getName]
    }
}
result [expr {![llength $shapeless]}] lef/shapes "[llength $shapeless] pins without shapes [lrange $shapeless 0 4]"
foreach supply {VDD VSS} {
    set layers [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {}}]
    result [expr {$layers eq {M8 M9}}] lef/$supply "pin shapes on [expr {[llength $layers] ? $layers : {no layer}}]"
}
set obstructions {}
foreach box [$master getObstructions] {
    dict set obstructions [[$box getTechLayer] getName] 1
}
set blocked [lsort [dict keys $obstructions]]
set routing [lsearch -all -inline -regexp $blocked {^M[1-9]$}]
result [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] lef/obstructions "on [expr {[llength $blocked] ? $blocked : {no layer}}]"
set expected [lsort [split [string trim $::env(PORTS)]]]
set signals [lsort $signals]
result [expr {$signals eq $expected}] lef/pins "[llength $signals] signal pins, [llength $expected] ports in the netlist"

# timing views: every port of the netlist, and clk a clock
foreach library $::env(HANDOFF_LIBS) {
    set name [file rootname [file tail $library]]
    if {[catch {read_liberty $library} message]} {
        result 0 $name "read_liberty stopped: $message"
        continue
    }
    set cell [get_lib_cells -quiet $name/cody_lss]
    if {![llength $cell]} {
        result 0 $name "no cell cody_lss"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $name/cody_lss/*] {
        lappend pins [get_name $pin]
    }
    set missing {}
    foreach port $expected {
        if {$port ni $pins && [regsub {\[\d+\]$} $port {}] ni $pins} {
            lappend missing $port
        }
    }
    result [expr {![llength $missing]}] $name/pins \
        "[llength $pins] pins and buses, [llength $missing] ports missing [lrange $missing 0 4]"
    set clock [get_lib_pins -quiet $name/cody_lss/clk]
    result [expr {[llength $clock] && [get_property $clock is_register_clock]}] $name/clock \
        "clk [expr {[llength $clock] ? {clocks the view's registers} : {missing}}]"
}
exit $failed
