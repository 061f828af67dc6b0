source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

# CLOCK SPREAD ON THE ROUTED WIRES
# The tree stage balances the gated branches on placement estimates, and the routed wires spread the
# clk_core registers further (4.328 to 4.938 ns at the tree stage, 3.417 to 4.316 ns routed in run r17,
# against a tenth of the period). The latest registers there were the BIST flops behind a second gate
# under the BIST root gate, whose branch still had its balance chain. Balance buffers are taken out of
# the chains ahead of the latest registers, as long as none of the registers behind them then comes
# before the earliest. Nothing is added, so no register gets later. The plan is made on extracted
# wires in a session of its own (flow/clock_spread.tcl).
set started [clock seconds]
set report [open $out_dir/5_3_clock_skew.rpt w]
set spread_script [file join [file dirname [info script]] clock_spread.tcl]
exec env DB_IN=$::env(DB_IN) PLAN=$out_dir/5_3_clock_skew.plan openroad -no_splash -exit $spread_script \
    > $out_dir/5_3_clock_skew_plan.log 2>@1
set plan [split [string trim [exec cat $out_dir/5_3_clock_skew.plan]] \n]
if {![string match "spread *" [lindex $plan 0]] || ![string match "estimate *" [lindex $plan end]]} {
    error "clock spread plan $out_dir/5_3_clock_skew.plan is incomplete"
}
lassign [lindex $plan 0] - count low high spread limit target
puts $report [format "before: %d clk_core registers from %.3f to %.3f ns, spread %.3f ns (limit %.3f, target %.3f)" \
    $count $low $high $spread $limit $target]

read_db $::env(DB_IN)
set block [ord::get_db_block]
set pins_before [net_pins]
set masters_before [inst_masters]
remove_fillers
global_route_settings
global_route -start_incremental -allow_congestion

# BALANCE BUFFERS TAKEN OUT
# The loads of each buffer move to its input net.
set removed 0
foreach line [lrange $plan 1 end-1] {
    switch -- [lindex $line 0] {
        take {
            lassign $line - name delay registers latest arrival
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} {
                error "balance buffer $name of the plan not found"
            }
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] eq $buffer} continue
                $iterm disconnect
                $iterm connect $input_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            incr removed
            puts $report [format "taken out: %-20s %.3f ns ahead of %5d registers, latest %s at %.3f ns" \
                $name $delay $registers $latest $arrival]
        }
        stuck {
            lassign $line - latest arrival
            puts $report [format "no balance buffer above %s (%.3f ns) can go without a register coming before the earliest" \
                $latest $arrival]
        }
        default {
            error "unparsed line in the clock spread plan: $line"
        }
    }
}
lassign [lindex $plan end] - low high spread
puts $report [format "estimate: from %.3f to %.3f ns, spread %.3f ns" $low $high $spread]
flush $report

# ROUTING AND THE SPREAD ON NEW WIRES
if {$removed} {
    route_changes 5_3_clock_skew "clock spread" $masters_before $pins_before
}
write_db $out_dir/5_3_clock_skew.odb
exec env DB_IN=$out_dir/5_3_clock_skew.odb PLAN=$out_dir/5_3_clock_skew_after.plan PLAN_ONLY_SPREAD=1 \
    openroad -no_splash -exit $spread_script > $out_dir/5_3_clock_skew_after.log 2>@1
set after [string trim [exec cat $out_dir/5_3_clock_skew_after.plan]]
if {![string match "spread *" $after]} {
    error "no spread read on $out_dir/5_3_clock_skew.odb"
}
lassign $after - count low high spread
puts $report [format "after: %d buffers taken out, %d registers from %.3f to %.3f ns, spread %.3f ns, %d s" \
    $removed $count $low $high $spread [expr {[clock seconds] - $started}]]
close $report
