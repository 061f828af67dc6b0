# Standard-cell area by class on one stage database, with utilization as the floorplan check takes it,
# slack and the clk_core arrivals at the slow corner on placement estimates. A report, not a check:
#   env DB=build/punelo/4_hold.odb openroad -no_splash -exit scripts/area_classes.tcl
# It stops with an error when a figure cannot be read.
set ::env(OUT_DIR) [file dirname $::env(DB)]
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(DB)
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source [file join [file dirname [info script]] .. flow rc.tcl]
set_false_path -to [get_ports {fe*_txd[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set keepout_side 300.0

# CLASSES
# By cell and by the name that the flow's steps give: a buffer on a clock net is the tree's, a
# buf_1 named fanout* is the scan_en tree, other fanout* buffers are repair of the fanout limit.
proc class_of {inst master} {
    set name [$inst getName]
    set output [$inst findITerm X]
    set clock_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    switch -glob $master {
        sg13g2_dlygate* { return hold }
        sg13g2_dllrq* { return lockup }
        sg13g2_tie* { return tie }
        sg13g2_buf_* {
            if {$clock_net} { return clock }
            if {[string match hold* $name]} { return hold }
            if {[string match fanout* $name]} {
                return [expr {$master eq "sg13g2_buf_1" ? "fanout_scan_en" : "fanout"}]
            }
            foreach prefix {wire max_length load_slew max_cap} {
                if {[string match $prefix* $name]} { return wire_and_length }
            }
            if {[string match rebuffer* $name] || [string match split* $name]} { return rebuffer }
            return other_buffer
        }
    }
    return logic
}
set classes {logic clock fanout fanout_scan_en wire_and_length rebuffer other_buffer hold lockup tie}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell}]
        continue
    }
    if {![$master isCore] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + $cell}]
    set class [class_of $inst [$master getName]]
    incr count($class)
    set area($class) [expr {$area($class) + $cell}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
puts [format "utilization %.4f  cells %.0f um2  SRAMs %.0f um2" \
    [expr {($cell_area + $macro_area) / ($core_area - $keepout_side ** 2)}] $cell_area $macro_area]
foreach class $classes {
    puts [format "class %-16s %7d cells %10.0f um2" $class $count($class) $area($class)]
}

# TIMING
foreach {kind flag} {setup -max hold -min} {
    sta::redirect_string_begin
    report_worst_slack $flag -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
        error "no $kind slack in: $text"
    }
    puts "$kind worst slack $worst ns"
}
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] clk_core] < 0} continue
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {min($rise, $fall)}]
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts [format "clk_core registers %d  arrivals %.3f to %.3f ns  spread %.3f ns" [llength $arrivals] $low $high [expr {$high - $low}]]
set worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
    }
}
puts [format "clock-pin slew at most %.3f ns" $worst]
