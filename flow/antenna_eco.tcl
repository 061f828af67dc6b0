source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

# ANTENNA ECO ON THE ROUTED WIRES
# The test-mode stage mends the antennas of the nets it routes in two passes. A net that still breaks
# the ratio after them (run r24: one synchronizer net on Metal4) gets further passes here, on the
# routed database, before the final database is written. A database without antenna nets passes
# unchanged.
read_db $::env(DB_IN)
set started [clock seconds]
set report [open $out_dir/5_5_antenna.rpt w]
set antenna_nets [check_antennas -report_file $out_dir/5_5_antenna_before.rpt]
puts $report "before: $antenna_nets antenna nets"

for {set pass 1} {$pass <= 4 && $antenna_nets > 0} {incr pass} {
    remove_fillers
    set locked [lock_placed {}]
    global_route_settings
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set violations [detailed_route_changes 5_5_antenna]
    set antenna_nets [check_antennas -report_file $out_dir/5_5_antenna_after.rpt]
    puts $report "pass $pass: $violations violations, $antenna_nets antenna nets, [expr {[clock seconds] - $started}] s"
    flush $report
}

# Nets left over are for the sign-off antenna check to report.
puts $report "after: $antenna_nets antenna nets"
close $report
write_db $out_dir/5_5_antenna.odb
