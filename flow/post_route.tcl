source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

read_db $out_dir/5_route.odb
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_sdc constraints/func.sdc
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
# The forwarded-clock outputs are judged at sign-off with one corner loaded. With two corners in one
# session their generated clocks mix the corners' latencies, so repair here would chase false misses.
set_false_path -to [get_ports {fe*_txd[*]}]
set_propagated_clock [all_clocks]
set started [clock seconds]
set block [ord::get_db_block]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set report [open $out_dir/5_2_post_route.rpt w]

set spef_script [file join [file dirname [info script]] spef.tcl]
proc extract {db name} {
    global out_dir spef_script
    exec env DB_IN=$db SPEF=$out_dir/$name.spef openroad -no_splash -exit $spef_script > $out_dir/${name}_spef.log 2>@1
    # Nets that the repair creates or changes have no extracted values until the next round. They
    # take placement estimates, since without any the repair sized a buf_1 for 338 fF of routed
    # wire. The fillers go first, because an edit after the estimate stops the repair (EST-0104).
    remove_fillers
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

proc measure {label} {
    global report started
    # A new path search frees the paths of the one before, so each slack is read at once.
    set setup [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set setup_count [llength $setup]
    set setup_wns [expr {$setup_count ? [get_property [lindex $setup 0] slack] : 0.0}]
    set hold [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold_count [llength $hold]
    set hold_wns [expr {$hold_count ? [get_property [lindex $hold 0] slack] : 0.0}]
    set line [format "%-22s setup slow %7.3f ns %4d endpoints  hold fast %7.3f ns %4d endpoints  slew %3d  cap %3d  %5d s" \
        $label $setup_wns $setup_count $hold_wns $hold_count \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [expr {[clock seconds] - $started}]]
    puts $line
    puts $report $line
    flush $report
    return [list $setup_wns $setup_count $hold_wns $hold_count \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A database is better with more setup slack, or with setup within 10 ps and fewer misses of any kind.
# Judged on setup alone, run r12b kept its routed database and dropped a round that had cleared the
# hold miss and 21 slew and capacitance pins.
proc better {after before} {
    lassign $after setup_after setup_count_after hold_after hold_count_after slew_after cap_after
    lassign $before setup_before setup_count_before hold_before hold_count_before slew_before cap_before
    if {abs($setup_after - $setup_before) > 0.01} {
        return [expr {$setup_after > $setup_before}]
    }
    return [expr {$setup_count_after + $hold_count_after + $slew_after + $cap_after \
        < $setup_count_before + $hold_count_before + $slew_before + $cap_before}]
}

# ROUNDS
# Each round extracts the routed wires, repairs slew, capacitance, setup at the slow corner and hold
# at the fast corner, legalizes the new and resized cells around the others, and routes the nets
# whose pins changed. Rounds stop when one is no better than the one before. In a new session the
# router redoes pin access for the whole design (25 minutes at four threads on r10), so two rounds
# are the limit.
set max_rounds 2
set previous {}
set routed $out_dir/5_route.odb
set best $routed
set best_figures {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    extract $routed 5_2_round$round
    set figures [measure "round $round extracted"]
    if {$best_figures eq ""} {
        set best_figures $figures
    } elseif {[better $figures $best_figures]} {
        set best $routed
        set best_figures $figures
    }
    if {$previous ne "" && ![better $figures $previous]} {
        puts $report "round $round gained nothing, stopping"
        break
    }
    set previous $figures
    if {[lindex $figures 0] >= 0 && [lindex $figures 2] >= 0 \
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        break
    }

    # REPAIR
    set pins_before [net_pins]
    set masters_before [inst_masters]
    global_route_settings
    global_route -start_incremental -allow_congestion
    # scan_en is constant under the functional case analysis, which hides its nets from repair. The
    # case analysis is lifted while the nets are repaired, for the reason given in the clock stage.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    # Pin swaps and buffer removal change nets without a new cell, so only sizing and new buffers
    # are allowed, and every changed net is found from its pins.
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.03
    set_dont_use $delay_cells
    measure "round $round repaired"

    route_changes 5_2_round$round "round $round" $masters_before $pins_before
    flush $report
    set routed $out_dir/5_2_round$round.odb
    write_db $routed
}
if {$round > $max_rounds} {
    extract $routed 5_2_final
    set figures [measure "after round $max_rounds"]
    if {[better $figures $best_figures]} {
        set best $routed
    }
}

# A round that made the database worse is dropped, and the best one before it is kept.
puts $report "kept [file tail $best]"
close $report
file copy -force $best $out_dir/5_2_post_route.odb
