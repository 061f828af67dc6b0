# SLEW AND CAPACITANCE
# Pins over their limit, read from the timer's report, since the count alone names no pin.
proc slew_violators {{check -max_slew}} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc larger_master {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
        return NULL
    }
    foreach next {2 4 8 16} {
        if {$next > $drive && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
            return [[ord::get_db] findMaster $stem$next]
        }
    }
    return NULL
}

# The driver of each violating net takes the next larger cell of its kind, or a buffer where there
# is none. Pads and SRAMs keep their own drivers. Returns the changes by driver name.
proc size_up_drivers {violators} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set drivers {}
    foreach name [lsort -unique $violators] {
        if {![string match {*\\\[*} $name]} {
            set name [string map {[ {\[} ] {\]}} $name]
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "slew violator $name is not one pin"
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
        dict set drivers [$inst getName] [list $inst [get_cells -of_objects $driver] \
            [get_pins -of_objects $net -filter "direction == input"]]
    }
    set sized {}
    dict for {name entry} $drivers {
        lassign $entry inst cell loads
        set master [$inst getMaster]
        set larger [larger_master $master]
        if {$larger ne "NULL"} {
            replace_cell $cell [$larger getName]
            dict set sized $name "[$master getName] to [$larger getName]"
            continue
        }
        # A cell without a larger drive (o21ai_1) gets a buffer beside it for the long wire.
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${name}_slew \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict set sized $name "[$master getName], buf_4 beside it"
    }
    return $sized
}

# NETS SPLIT IN THE EXTRACTION
# Nets of a SPEF file with a pin that no resistor joins to the net's other pins. Nets with a top
# port are left out, because a pad's outside pin has no wire to its port.
proc split_nets {spef} {
    set file [open $spef]
    set names {}
    set split {}
    set section ""
    set nets 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\*(NAME_MAP|D_NET|CONN|CAP|RES|END|PORTS)\M} $line -> keyword]} {
            set section $keyword
        }
        switch -- $section {
            NAME_MAP {
                if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                    dict set names $index $name
                }
            }
            D_NET {
                regexp {^\*D_NET \*(\d+) } $line -> net
                set pins {}
                set port 0
                array unset parent
                incr nets
            }
            CONN {
                if {[regexp {^\*I (\S+) } $line -> pin]} {
                    lappend pins $pin
                    set parent($pin) $pin
                } elseif {[regexp {^\*P } $line]} {
                    set port 1
                }
            }
            RES {
                if {[regexp {^\d+ (\S+) (\S+) } $line -> from to]} {
                    foreach node [list $from $to] {
                        if {![info exists parent($node)]} {
                            set parent($node) $node
                        }
                    }
                    set root_from [spef_root parent $from]
                    set root_to [spef_root parent $to]
                    set parent($root_from) $root_to
                }
            }
            END {
                if {!$port && [llength $pins] > 1} {
                    set roots {}
                    foreach pin $pins {
                        dict set roots [spef_root parent $pin] 1
                    }
                    if {[dict size $roots] > 1} {
                        if {![dict exists $names $net]} {
                            error "net *$net of $spef has no name"
                        }
                        lappend split [dict get $names $net]
                    }
                }
                set section ""
            }
        }
    }
    close $file
    if {$nets == 0} {
        error "no nets read from $spef"
    }
    return $split
}

proc spef_root {parent_name node} {
    upvar 1 $parent_name parent
    while {$parent($node) ne $node} {
        set node $parent($node)
    }
    return $node
}
