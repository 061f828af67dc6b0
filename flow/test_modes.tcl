source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
source [file join [file dirname [info script]] resize.tcl]
set_thread_count $threads

# HOLD IN EVERY MODE ON THE ROUTED WIRES
# The post-route rounds judge func alone. In scan capture and BIST clk_core reaches the front-end and
# RMII domains through the test clock muxes, and on routed clock wires their crossings missed hold by
# 0.395 ns at slow (run r12b), which the placement estimates of the hold stage had not shown. All
# four modes are loaded at both corners here, so that a delay cell added for one mode is timed in
# the others.
read_db $::env(DB_IN)
set started [clock seconds]
set report [open $out_dir/5_4_test_modes.rpt w]
exec env DB_IN=$::env(DB_IN) SPEF=$out_dir/5_4_test_modes.spef openroad -no_splash -exit \
    [file join [file dirname [info script]] spef.tcl] > $out_dir/5_4_test_modes_spef.log 2>@1
remove_fillers

foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    read_spef -name $corner $out_dir/5_4_test_modes_${corner}.spef
}

# Each mode's constraints are read through a file of its own, because SDC commands given after
# read_sdc -mode went to one mode only. The forwarded-clock outputs are judged at sign-off, one
# corner at a time, for the reason given in the post-route stage.
set modes {func shift capture mbist}
foreach mode $modes {
    set file [open $out_dir/5_4_$mode.sdc w]
    puts $file "source [file normalize constraints/$mode.sdc]"
    puts $file {set_propagated_clock [all_clocks]}
    puts $file {set_false_path -to [get_ports {fe*_txd[*]}]}
    close $file
    read_sdc -mode $mode $out_dir/5_4_$mode.sdc
}
foreach mode $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
    }
}
set_dont_use $dont_use
global_route_settings

proc measure {label} {
    global report started modes
    set line [format "%-10s" $label]
    foreach mode $modes {
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -path_delay $delay -scenes ${mode}_$corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
                append line [format "  %s %s %s %.3f (%d)" $mode $corner $check $slack [llength $paths]]
            }
        }
    }
    append line [format "  %d s" [expr {[clock seconds] - $started}]]
    puts $line
    puts $report $line
    flush $report
}
measure extracted

set pins_before [net_pins]
set masters_before [inst_masters]
global_route -start_incremental -allow_congestion

# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES
# The post-route rounds left three pins over the slew limit at slow in run r15, which sign-off found
# too: a 520 um net on an o21ai_1 and an SRAM's A_MEN pin. Their repair_design did not act on them.
# In run r20 they left one driver over its capacitance limit, a buf_2 of a fanout tree on a net of
# 2.1 mm (613 fF at sign-off against 600). The driver of each such net takes the next larger cell of
# its kind, or a buffer where there is none, judged on the extracted wires loaded here. Pad pins keep
# their own drivers.
set violators [slew_violators]
if {[llength $violators] == 0 && [sta::max_slew_violation_count] > 0} {
    error "[sta::max_slew_violation_count] slew violations, but none read from the report"
}
set cap_violators [slew_violators -max_capacitance]
if {[llength $cap_violators] == 0 && [sta::max_capacitance_violation_count] > 0} {
    error "[sta::max_capacitance_violation_count] capacitance violations, but none read from the report"
}
set sized [size_up_drivers [concat $violators $cap_violators]]
# A buffered net keeps its extracted wire until the next extraction, so the count after the change
# still holds it.
puts $report "slew: [llength $violators] pins over the limit, pads included, [llength [slew_violators]] after; capacitance: [llength $cap_violators] pins over the limit, pads included, [llength [slew_violators -max_capacitance]] after; [dict size $sized] drivers were sized up or buffered"
dict for {name change} $sized {
    puts $report "    $name $change"
}

# HOLD REPAIR
# Hold only, with the delay cells that synthesis leaves out. Setup stays with the post-route rounds,
# and the repair may not break it in any mode.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.03
measure repaired

route_changes 5_4_test_modes "test modes" $masters_before $pins_before
close $report
write_db $out_dir/5_4_test_modes.odb
