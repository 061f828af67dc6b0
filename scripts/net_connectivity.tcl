# Routed shapes of each named net, read from the DEF, joined where they touch on one layer or share a
# via, and the pins that the driver's piece reaches. Pin shapes are taken as their bounding boxes.
# NETS names them, or else the last list of split nets in the route ECO report REPORT.
if {[info exists ::env(NETS)]} {
    set wanted [split $::env(NETS) ,]
} else {
    set report [open $::env(REPORT)]
    set found 0
    while {[gets $report line] >= 0} {
        if {[regexp {\d+ split nets ?(.*)$} $line -> wanted]} {
            set found 1
        }
    }
    close $report
    if {!$found} {
        error "no list of split nets in $::env(REPORT)"
    }
}
if {[llength $wanted] == 0} {
    puts "PASS: no net named"
    exit 0
}
read_db $::env(DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# ROUTES FROM THE DEF
set routes {}
set file [open $::env(DEF)]
set net ""
while {[gets $file line] >= 0} {
    if {$net eq "" && [regexp {^\s*- (\S+) } $line -> name] && $name in $wanted} {
        set net $name
        dict set routes $net {}
    }
    if {$net ne ""} {
        dict append routes $net " $line"
        if {[string match {*;} [string trimright $line]]} {
            set net ""
        }
    }
}
close $file

proc touch {a b} {
    lassign $a layer_a x0 y0 x1 y1
    lassign $b layer_b u0 v0 u1 v1
    return [expr {$layer_a eq $layer_b && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc root {parent_name node} {
    upvar 1 $parent_name parent
    while {$parent($node) != $node} {
        set node $parent($node)
    }
    return $node
}

set failed 0
foreach net $wanted {
    if {![dict exists $routes $net]} {
        puts "FAIL $net: not in $::env(DEF)"
        set failed 1
        continue
    }
    set text [dict get $routes $net]
    if {![regexp {\+ ROUTED (.*);} $text -> body]} {
        puts "FAIL $net: no routed wires"
        set failed 1
        continue
    }

    # SHAPES
    # Each shape is {layer xmin ymin xmax ymax}. A via's boxes on its two routing layers are joined
    # at once, since its cut holds them together.
    set shapes {}
    set joined {}
    foreach item [split [regsub -all {\s+NEW\s+} [string trim $body] "\n"] "\n"] {
        set item [string trim $item]
        if {$item eq ""} continue
        if {![regexp {^(\S+)\s+(.*)$} $item -> layer_name rest]} {
            error "$net: route item not read: $item"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$net: unknown layer $layer_name"
        }
        set half [expr {[$layer getWidth] / 2}]
        set points {}
        while {[regexp {^\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)\s*(.*)$} $rest -> x y extension rest]} {
            if {$x eq "*"} {
                set x [lindex $points end-1]
            }
            if {$y eq "*"} {
                set y [lindex $points end]
            }
            lappend points $x $y
        }
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            if {$x1 eq ""} break
            lappend shapes [list $layer_name [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        lassign [lrange $points end-1 end] x y
        if {[regexp {^RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)$} $rest -> dx0 dy0 dx1 dy1]} {
            lappend shapes [list $layer_name [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        } elseif {[regexp {^(\S+)$} $rest -> via_name]} {
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} {
                error "$net: unknown via $via_name"
            }
            set first [llength $shapes]
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            for {set index [expr {$first + 1}]} {$index < [llength $shapes]} {incr index} {
                lappend joined [list $first $index]
            }
        } elseif {$rest ne ""} {
            error "$net: route item not read: $item"
        } elseif {[llength $points] < 4} {
            error "$net: route item without a segment, via or patch: $item"
        }
    }

    # PIECES
    set count [llength $shapes]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    foreach pair $joined {
        lassign $pair a b
        set parent([root parent $a]) [root parent $b]
    }
    for {set a 0} {$a < $count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            if {[touch [lindex $shapes $a] [lindex $shapes $b]]} {
                set parent([root parent $a]) [root parent $b]
            }
        }
    }

    # PINS
    set db_net [$block findNet $net]
    set reached {}
    set driver ""
    foreach iterm [$db_net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        set pin_shape [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set pieces {}
        for {set index 0} {$index < $count} {incr index} {
            if {[touch $pin_shape [lindex $shapes $index]]} {
                dict set pieces [root parent $index] 1
            }
        }
        dict set reached $pin [dict keys $pieces]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq "" || [llength [dict get $reached $driver]] != 1} {
        puts "FAIL $net: driver [expr {$driver eq "" ? "not found" : "$driver on [llength [dict get $reached $driver]] pieces"}]"
        set failed 1
        continue
    }
    set main [lindex [dict get $reached $driver] 0]
    set apart {}
    dict for {pin pieces} $reached {
        if {$main ni $pieces} {
            lappend apart $pin
        }
    }
    set roots {}
    for {set index 0} {$index < $count} {incr index} {
        dict set roots [root parent $index] 1
    }
    if {[llength $apart] > 0} {
        puts "FAIL $net: $count shapes in [dict size $roots] pieces, [llength $apart] of [dict size $reached] pins apart from the driver $driver: $apart"
        set failed 1
    } else {
        puts "PASS $net: $count shapes in [dict size $roots] pieces, [dict size $reached] pins on the driver's piece"
    }
    array unset parent
}
if {$failed} {
    exit 1
}
