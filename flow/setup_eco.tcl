source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

read_db $::env(DB_IN)
set started [clock seconds]

remove_fillers
set pins_before [net_pins]
set masters_before [inst_masters]
set report [open $out_dir/5_3_setup_eco.rpt w]
set spef_script [file join [file dirname [info script]] spef.tcl]

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_sdc constraints/func.sdc
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
set_false_path -to [get_ports {fe*_txd[*]}]
set_propagated_clock [all_clocks]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Extracted wires, as in the test-mode stage.
proc extract {db name} {
    global out_dir spef_script
    exec env DB_IN=$db SPEF=$out_dir/$name.spef openroad -no_splash -exit $spef_script > $out_dir/${name}_spef.log 2>@1
    remove_fillers
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

proc measure {label} {
    global report started
    set setup [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set setup_wns [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 0.0}]
    set hold [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
    set line [format "%-12s setup slow %7.3f ns %4d endpoints  hold fast %7.3f ns %4d endpoints  %5d s" \
        $label $setup_wns [llength $setup] $hold_wns [llength $hold] [expr {[clock seconds] - $started}]]
    puts $line
    puts $report $line
    flush $report
    return [llength $setup]
}

extract $::env(DB_IN) 5_3_setup_eco
if {[measure extracted] == 0} {
    puts $report "no setup miss, database unchanged"
    close $report
    file copy -force $::env(DB_IN) $out_dir/5_3_setup_eco.odb
    exit
}

# REBUFFER CHAINS
# The setup repair of the earlier stages strings small rebuffer cells in series on some paths; in
# run r22 fourteen buf_1 in a row added 1.6 ns to an equalizer product of port 3, which then missed
# setup by 0.251 ns. Every rebuffer cell on a path that misses setup is taken out, and the repair
# below sizes and buffers the path again, with hold repaired after it.
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output [get_pins -quiet $name/X]
    if {[llength $output] == 1 && [get_property $output slack_max] < 0.0} {
        lappend chain $name
    }
}
puts $report "rebuffer cells on paths that miss setup: [llength $chain], taken out"
# remove_buffers with no name strips every buffer, clock tree included.
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}
measure removed

# The nets joined by the removal lose their wires before the incremental global route starts, which
# otherwise stops on a pin that no segment reaches (GRT-0703).
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route_settings
global_route -start_incremental -allow_congestion

# REPAIR
# As in the post-route rounds: sizing and new buffers only, so every changed net is found from its pins.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.03
set_dont_use $delay_cells
measure repaired

route_changes 5_3_setup_eco "setup eco" $masters_before $pins_before
set routed $out_dir/5_3_setup_eco_routed.odb
write_db $routed
extract $routed 5_3_setup_eco_routed
measure routed
close $report
file copy -force $routed $out_dir/5_3_setup_eco.odb
