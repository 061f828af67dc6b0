source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] resize.tcl]
set_thread_count $threads

# LAST FIXES ON THE ROUTED WIRES
# Slew on the final wires, placement overlaps of cells sized in place and nets that still break the
# antenna ratio, mended on the routed database before the final database is written, and nets split
# in their extraction, reported. A clean database passes unchanged.
read_db $::env(DB_IN)
set started [clock seconds]
set report [open $out_dir/5_5_route_eco.rpt w]
set block [ord::get_db_block]
remove_fillers

# SLEW AND SPLIT NETS ON THE FINAL WIRES
# Hold repair and the routers change nets after the test-mode stage has judged slew. In run r27 a
# nor3_1 driving a clock gate's enable about 540 um away read 2.557 ns at slow, against the cell
# library's limit of 2.507 ns, both here and at sign-off. The final wires are therefore extracted
# again, and the driver of every pin over 90% of the limit takes a larger cell, so that a small
# difference between this extraction and sign-off's cannot decide.
# The extraction also leaves one input of net _073193_ on a piece of its own, although the routed
# shapes touch, which fails the sign-off parasitics check. Routing the net again, in place or with
# its cell moved two sites, gave the same split (run r27b), so split nets are only reported here.
set flow_dir [file dirname [info script]]
proc extract {db name} {
    global out_dir flow_dir
    exec env DB_IN=$db SPEF=$out_dir/$name.spef openroad -no_splash -exit $flow_dir/spef.tcl \
        > $out_dir/${name}_spef.log 2>@1
}
set slew_limit [expr {0.9 * 2.5074}]
proc slew_pins {} {
    set pins [lsearch -all -inline [slew_violators] */*]
    if {[llength [slew_violators]] == 0 && [sta::max_slew_violation_count] > 0} {
        error "[sta::max_slew_violation_count] slew violations, but none read from the report"
    }
    return $pins
}
extract $::env(DB_IN) 5_5_route_eco
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/5_5_route_eco_slow.spef
set_max_transition $slew_limit [current_design]
set violators [slew_pins]
set split [split_nets $out_dir/5_5_route_eco.spef]
puts $report "final wires: [llength $violators] pins over [format %.3f $slew_limit] ns at slow, pads included; [llength $split] split nets $split"

if {[llength $violators] > 0} {
    set pins_before [net_pins]
    set masters_before [inst_masters]
    global_route_settings
    global_route -start_incremental -allow_congestion
    set sized [size_up_drivers $violators]
    dict for {name change} $sized {
        puts $report "    $name $change"
    }
    route_changes 5_5_route_eco "final wires" $masters_before $pins_before
    remove_fillers

    write_db $out_dir/5_5_route_eco_mended.odb
    extract $out_dir/5_5_route_eco_mended.odb 5_5_route_eco_mended
    read_spef $out_dir/5_5_route_eco_mended_slow.spef
    set violators [slew_pins]
    set split [split_nets $out_dir/5_5_route_eco_mended.spef]
    puts $report "mended wires: [llength $violators] pins over [format %.3f $slew_limit] ns at slow, pads included; [llength $split] split nets $split"
    flush $report
}

# CELLS SIZED IN PLACE
# The test-mode stage sizes up drivers, and a locked cell that grows overlaps its neighbour (run r24:
# the write-enable flop in the pin channel of port 0's transmit SRAM). Each overlapping pair is freed,
# legalized with every other cell held, and the nets on it routed again.
set rows {}
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] eq "NONE"} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set free {}
dict for {row insts} $rows {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
        if {[[$left getBBox] xMax] > [[$right getBBox] xMin]} {
            dict set free [$left getName] $left
            dict set free [$right getName] $right
        }
    }
}
puts $report "overlaps: [expr {[dict size $free] / 2}] pairs, [dict keys $free]"

if {[dict size $free] > 0} {
    global_route_settings
    global_route -start_incremental -allow_congestion
    set status {}
    foreach {name inst} $free {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
    }
    set locked [lock_placed $free]
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach {name inst} $free {
        $inst setPlacementStatus [dict get $status $name]
    }
    set nets {}
    foreach inst [dict values $free] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set violations [detailed_route_changes 5_5_route_eco]
    puts $report "overlaps legalized: [dict size $nets] nets routed again, $violations violations, [expr {[clock seconds] - $started}] s"
    remove_fillers
}

# ANTENNAS
# The test-mode stage mends the antennas of the nets it routes in two passes; a net that still breaks
# the ratio after them (run r24: one synchronizer net on Metal4) gets further passes here.
set antenna_nets [check_antennas -report_file $out_dir/5_5_route_eco_antenna.rpt]
puts $report "antennas: $antenna_nets nets"
for {set pass 1} {$pass <= 4 && $antenna_nets > 0} {incr pass} {
    remove_fillers
    set locked [lock_placed {}]
    global_route_settings
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set violations [detailed_route_changes 5_5_route_eco]
    set antenna_nets [check_antennas -report_file $out_dir/5_5_route_eco_antenna.rpt]
    puts $report "antenna pass $pass: $violations violations, $antenna_nets antenna nets, [expr {[clock seconds] - $started}] s"
    flush $report
}

# Fillers go back in once, also for a database that needed no change. Each routing above placed its
# own, and a second set over them fails the sign-off placement check (run r24).
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
close $report
write_db $out_dir/5_5_route_eco.odb
