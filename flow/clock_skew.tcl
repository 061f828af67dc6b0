source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

# CLOCK SPREAD ON THE ROUTED WIRES
# The tree stage balances the gated branches on placement estimates, and the routed wires spread the
# clk_core registers further (4.376 to 5.374 ns at slow on run r17's post-route database, against a
# tenth of the period). Balance buffers are first taken out of the chains ahead of the latest
# registers, as long as none of the registers behind them then comes before the earliest. Registers
# still too early then get buffers of their own ahead of them. The plan is made on the extracted wires
# of the slow corner in a session of its own (flow/clock_spread.tcl).
set started [clock seconds]
set report [open $out_dir/5_3_clock_skew.rpt w]
set spread_script [file join [file dirname [info script]] clock_spread.tcl]
set spef_script [file join [file dirname [info script]] spef.tcl]
exec env DB_IN=$::env(DB_IN) SPEF=$out_dir/5_3_clock_skew_before.spef openroad -no_splash -exit $spef_script \
    > $out_dir/5_3_clock_skew_before_spef.log 2>@1
exec env DB_IN=$::env(DB_IN) SPEF=$out_dir/5_3_clock_skew_before_slow.spef PLAN=$out_dir/5_3_clock_skew.plan \
    openroad -no_splash -exit $spread_script > $out_dir/5_3_clock_skew_plan.log 2>@1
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
set delayed 0
set delayed_pins 0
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
        delay {
            # A chain of buf_8 stages between the leaf net and the early pins, placed amid the pins.
            lassign $line - count net_name pins
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "leaf net $net_name of the plan not found"
            }
            set iterms {}
            set x 0
            set y 0
            foreach pin $pins {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
                if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                    error "pin $pin of the plan is not on $net_name"
                }
                lappend iterms $iterm
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            set x [expr {$x / [llength $iterms]}]
            set y [expr {$y / [llength $iterms]}]
            set source $net
            for {set stage 0} {$stage < $count} {incr stage} {
                incr delayed
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] spread_delay_$delayed]
                set output [odb::dbNet_create $block spread_delay_net_$delayed]
                $output setSigType [$net getSigType]
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $output
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set source $output
            }
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $source
            }
            incr delayed_pins [llength $iterms]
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
puts $report [format "delayed: %d register pins behind %d new buf_8 stages" $delayed_pins $delayed]
puts $report [format "estimate: from %.3f to %.3f ns, spread %.3f ns" $low $high $spread]
flush $report

# ROUTING AND THE SPREAD ON NEW WIRES
if {$removed || $delayed} {
    route_changes 5_3_clock_skew "clock spread" $masters_before $pins_before
}
write_db $out_dir/5_3_clock_skew.odb
exec env DB_IN=$out_dir/5_3_clock_skew.odb SPEF=$out_dir/5_3_clock_skew.spef openroad -no_splash -exit $spef_script \
    > $out_dir/5_3_clock_skew_spef.log 2>@1
exec env DB_IN=$out_dir/5_3_clock_skew.odb SPEF=$out_dir/5_3_clock_skew_slow.spef PLAN=$out_dir/5_3_clock_skew_after.plan \
    PLAN_ONLY_SPREAD=1 openroad -no_splash -exit $spread_script > $out_dir/5_3_clock_skew_after.log 2>@1
set after [string trim [exec cat $out_dir/5_3_clock_skew_after.plan]]
if {![string match "spread *" $after]} {
    error "no spread read on $out_dir/5_3_clock_skew.odb"
}
lassign $after - count low high spread
puts $report [format "after: %d buffers taken out, %d added, %d registers from %.3f to %.3f ns, spread %.3f ns, %d s" \
    $removed $delayed $count $low $high $spread [expr {[clock seconds] - $started}]]
close $report
