# GLOBAL ROUTING SETTINGS
# Layers and adjustments of the global routing stage, used again by every later stage that routes
# changed nets, so that they get guides of the same kind.
proc global_route_settings {} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.4
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Pins of every signal net, so that a net whose pins change can be found after the repair.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc inst_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that may move are named in free; the others stay where they are while new ones are legalized.
proc lock_placed {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Detailed routing of the nets without wires, with the fillers in place. Returns the count of
# routing violations. The signal layers stay at Metal1 to Metal5 afterwards, since the database
# keeps the last setting (run r14 kept Metal2 to TopMetal1, the global router's layers).
proc detailed_route_changes {prefix} {
    global out_dir
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    detailed_route -output_drc $out_dir/${prefix}_drc.rpt -droute_end_iter 12 -verbose 1
    return [llength [lsearch -all [split [exec cat $out_dir/${prefix}_drc.rpt] \n] "violation type*"]]
}

# ROUTING OF THE CHANGES
# The cells that a repair added or resized are legalized around the others, and the nets whose pins
# changed are routed again. The repair runs between global_route -start_incremental and this proc.
proc route_changes {prefix label masters_before pins_before} {
    global out_dir report started
    set block [ord::get_db_block]

    # LEGALIZATION OF THE CHANGED CELLS
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        }
    }
    set locked [lock_placed $changed]
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # NETS ROUTED AGAIN
    # A net keeps its wires only if its pins and their cells are unchanged. A cut net keeps pieces of
    # its old route otherwise (DRT-1010, non-orthogonal wires).
    set pins_after [net_pins]
    set dirty {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    foreach inst [dict values $changed] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set dirty [$net getName] 1
            }
        }
    }
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # No congestion report here: in r11 it came out later, under a corrupt file name in the working
    # folder.
    global_route -end_incremental -allow_congestion
    puts $report "$label: [dict size $changed] cells new or resized, [dict size $dirty] nets routed again"

    # DETAILED ROUTING
    set violations [detailed_route_changes $prefix]
    puts $report "$label routed: $violations violations, [check_antennas -report_file $out_dir/${prefix}_antenna.rpt] antenna nets, [expr {[clock seconds] - $started}] s"

    # ANTENNAS
    # Rerouted nets broke the ratio again (1 net before and 22 after one round on r10). Diodes go in
    # beside the gates, and the router mends the touched nets in this session.
    for {set pass 1} {$pass <= 2 && [check_antennas -report_file $out_dir/${prefix}_antenna.rpt] > 0} {incr pass} {
        remove_fillers
        set locked [lock_placed {}]
        global_route_settings
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        legalize
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set violations [detailed_route_changes $prefix]
        puts $report "$label antenna pass $pass: $violations violations, [check_antennas -report_file $out_dir/${prefix}_antenna.rpt] antenna nets, [expr {[clock seconds] - $started}] s"
        flush $report
    }
    flush $report
}
