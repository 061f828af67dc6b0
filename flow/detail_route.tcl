source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_db $out_dir/5_1_global_route.odb
set started [clock seconds]

# DETAILED ROUTING
# Signals stay on Metal1 to Metal5. Detailed routing is bounded to twelve rounds of repair, so that a
# congested run ends with its violations listed rather than running for hours.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 12 -verbose 1
puts "step detailed_route done at [expr {[clock seconds] - $started}] s"

# ANTENNAS ON THE DETAILED ROUTES
# Detailed routing takes other layers than the global routes that antenna repair judged, and left 36
# gates over the ratio in run r09. Diodes go in where the fillers stood and the router mends the touched
# nets in this session; in a new session it routed the whole design again and did not converge. Only
# the diodes move while they are legalized.
source [file join [file dirname [info script]] legalize.tcl]
for {set round 1} {$round <= 3 && [check_antennas -report_file $out_dir/5_route_antenna_$round.rpt] > 0} {incr round} {
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 12 -verbose 1
    puts "step antenna round $round done at [expr {[clock seconds] - $started}] s"
}

write_db $out_dir/5_route.odb
