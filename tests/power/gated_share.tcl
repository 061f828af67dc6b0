source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs(typ) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set target 90.0
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
# Pad ring cells that have no Liberty view and no signal pin.
set physical_only {sg13g2_Corner sg13g2_Filler*}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# CELLS WITHOUT LIBERTY
# A register whose cell has no Liberty view would drop out of every count below.
set unknown {}
foreach cell [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $cell] ne ""} {
        continue
    }
    set ref [get_property $cell ref_name]
    set known 0
    foreach pattern $physical_only {
        if {[string match $pattern $ref]} {
            set known 1
        }
    }
    if {!$known} {
        lappend unknown "[plain [get_full_name $cell]] ($ref)"
    }
}
if {[llength $unknown] > 0} {
    puts "cells without a Liberty view: [llength $unknown], first [lrange $unknown 0 4]"
    puts "FAIL cells without a Liberty view, so the flop count is incomplete"
    exit 1
}

# CLOCK SOURCE OF A NET
# Walks back from a clock net through buffers and inverters. The result is {1 gate} when a clock
# gate with a live enable drives the chain, otherwise {0 source}, where source names the cell or port
# where the walk stopped. Every net on the way shares the result.
proc clock_source {net} {
    global source_of clock_gates
    set walked {}
    set result ""
    while {$result eq ""} {
        set name [get_full_name $net]
        if {[info exists source_of($name)]} {
            set result $source_of($name)
            break
        }
        if {[lsearch -exact $walked $name] >= 0} {
            set result [list 0 "loop at net [plain $name]"]
            break
        }
        lappend walked $name
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set ports [get_ports -quiet -of_objects $net]
            if {[llength $ports] > 0} {
                set result [list 0 "port [get_full_name [lindex $ports 0]]"]
            } else {
                set result [list 0 "undriven net [plain $name]"]
            }
            break
        }
        if {[llength $drivers] > 1} {
            set result [list 0 "net [plain $name] with [llength $drivers] drivers"]
            break
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set ref [get_property $cell ref_name]
        if {[lsearch -exact $clock_gates $ref] >= 0} {
            set result [list 1 [plain [get_full_name $cell]]]
            set enable [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]]
            set tie [get_pins -quiet -of_objects $enable -filter "direction == output"]
            set clock [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
            if {$enable eq "" || ($tie ne "" && [string match sg13g2_tiehi [get_property [get_cells -of_objects $tie] ref_name]])} {
                set result [list 0 "$ref [plain [get_full_name $cell]] with its enable open or tied high"]
            } elseif {$clock eq ""} {
                set result [list 0 "$ref [plain [get_full_name $cell]] with its clock input open"]
            }
            break
        }
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set net [get_nets -quiet -of_objects [lindex $inputs 0]]
            if {$net eq ""} {
                set result [list 0 "$ref [plain [get_full_name $cell]] with an open input"]
                break
            }
            continue
        }
        set result [list 0 "$ref [plain [get_full_name $cell]]"]
    }
    foreach name $walked {
        set source_of($name) $result
    }
    return $result
}

# REGISTERS
# A register counts as gated when each of its clock pins is.
set sequential [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        set origin [list 0 "open clock pin"]
    } else {
        set origin [clock_source $net]
    }
    if {[dict exists $sequential $name]} {
        if {![lindex $origin 0]} {
            dict set sequential $name origin $origin
        }
    } else {
        dict set sequential $name [dict create cell $cell origin $origin clock_pin $pin]
    }
}
set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}

set counts [dict create flop 0 flop_gated 0 latch 0 latch_gated 0 sram 0 sram_gated 0]
set ungated {}
dict for {name entry} $sequential {
    set cell [dict get $entry cell]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        set kind sram
    } elseif {[dict exists $latches $name]} {
        set kind latch
    } else {
        set kind flop
    }
    set origin [dict get $entry origin]
    dict incr counts $kind
    if {[lindex $origin 0]} {
        dict incr counts ${kind}_gated
    } elseif {$kind eq "flop"} {
        lappend ungated [list [plain $name] [lindex $origin 1] [dict get $entry clock_pin]]
    }
}

# REPORT
set flops [dict get $counts flop]
set gated [dict get $counts flop_gated]
puts "netlist $::env(NETLIST)"
puts [format "%-34s %8d" "flops" $flops]
puts [format "%-34s %8d" "flops behind a clock gate" $gated]
puts [format "%-34s %8d" "flops without a clock gate" [expr {$flops - $gated}]]
puts [format "%-34s %8d of %d behind a gate" "latches (scan lockup), apart" [dict get $counts latch_gated] [dict get $counts latch]]
puts [format "%-34s %8d of %d behind a gate" "SRAMs, apart" [dict get $counts sram_gated] [dict get $counts sram]]

# The domain is the func-mode clock at the flop, the source the cell or port where the walk through
# buffers and inverters stopped, and the module the first four levels of the flop's name.
set by_source [dict create]
set by_module [dict create]
foreach entry $ungated {
    lassign $entry name source pin
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_full_name $clock]
    }
    if {$clocks eq ""} {
        set clocks "no clock"
    }
    dict incr by_source [format "%-10s %s" [join [lsort $clocks] ,] $source]
    set levels [split $name .]
    if {[llength $levels] > 1} {
        set module [join [lrange $levels 0 [expr {min(3, [llength $levels] - 2)}]] .]
    } else {
        set module "(top level)"
    }
    dict incr by_module $module
}
foreach {title groups} [list "clock domain and source" $by_source "module" $by_module] {
    if {[dict size $groups] == 0} {
        continue
    }
    puts ""
    puts "ungated flops by $title"
    set sorted [lsort -integer -decreasing -stride 2 -index 1 $groups]
    set shown 0
    foreach {group count} $sorted {
        if {[incr shown] > 25} {
            puts [format "%8s  %s" "..." "[expr {[dict size $groups] - 25}] more"]
            break
        }
        puts [format "%8d  %s" $count $group]
    }
}
puts ""

if {$flops == 0} {
    puts "FAIL no flops found in $::env(NETLIST)"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
puts [format "%s gated share %.2f%% (%d of %d flops behind a clock gate), target at least %.0f%%" \
    $verdict $share $gated $flops $target]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
