source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] legalize.tcl]
set_thread_count $threads

read_db $out_dir/3_place.odb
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
set block [ord::get_db_block]
set started [clock seconds]
proc step_done {name} {
    puts "step $name done at [expr {[clock seconds] - $::started}] s"
}

# SRAM CLOCK PINS
# Each SRAM clock pin leaves its net while the trees are built and then goes back onto the root of the
# subtree below its clock gate. The macro is then clocked ahead of its A_DOUT flops by the depth of
# that subtree, which the read path needs (clock to A_DOUT is 6.4 to 6.6 ns at the slow corner).
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# TEST CLOCK INPUTS
# In test mode the front-end and RMII domains take clk_core through their clock muxes. Left on the net,
# a mux's test input is balanced with the core registers, so those domains saw clk_core after the whole
# core tree and then their own, 3.2 ns after the core registers at the fast corner, and hold repair in
# the test modes padded the crossings from the core until func mode missed them by 7.8 ns. The test
# inputs leave the net while the trees are built and go back onto its root.
set test_clocks {}
foreach inst [$block getInsts] {
    if {![string match u_core.u_clk_rst.u_mux_*.u_mux [$inst getName]]} continue
    set iterm [$inst findITerm A1]
    lappend test_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

# FALLING-EDGE PAD FLOPS
# Synthesis gives the falling-edge pad flops of both ports on one front-end clock a single inverter,
# which the tree builder takes as one sink. Its output then ran to both ports through repair buffers,
# and those flops saw the clock 2.3 ns after the rising-edge ones (port skew at slow, run r09). Each
# port's receive and transmit pad flops get an inverter of their own beside them, so that the tree
# balances its input against the rising-edge flops.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set output_net [[$inst findITerm Y] getNet]
    set clock_net [[$inst findITerm A] getNet]
    if {$output_net eq "NULL" || $clock_net eq "NULL"} continue
    set groups {}
    foreach iterm [$output_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {^u_core\.g_port\\?\[(\d)\\?\]\.u_port\.u_fe_(rx|tx)_ddr\.} [[$iterm getInst] getName] -> port direction]} {
            dict lappend groups fe${port}_${direction} $iterm
        }
    }
    foreach group [dict keys $groups] {
        set loads [dict get $groups $group]
        set net [odb::dbNet_create $block ${group}_clock_fall]
        $net setSigType CLOCK
        set inverter [odb::dbInst_create $block $inverter_master ${group}_clock_fall_inverter]
        [$inverter findITerm A] connect $clock_net
        [$inverter findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $inverter setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $inverter setPlacementStatus PLACED
        puts [format "%-8s %d falling-edge flops on their own inverter" $group [llength $loads]]
    }
    if {[llength [$output_net getITerms]] == 1} {
        puts "[$inst getName] removed, no load left"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
}

# CLOCK TREES
# Fanout is limited to 8 on every net, clock nets too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -dont_use_dummy_load
foreach {iterm net} [concat $sram_clocks $test_clocks] {
    $iterm connect $net
}

# CLONED CLOCK GATES
# The tree builder clones clock gates with spread-out sinks, and one clone on an RMII port gate was left
# with its clock pin open. Each clone takes the clock net of the gate that it was cloned from.
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [$clock_pin getNet] ne "NULL"} continue
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
        error "clock gate [$inst getName] has no clock and is no clone"
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
        error "clock gate [$inst getName] has no clock, and neither has $original_name"
    }
    $clock_pin connect [[$original findITerm CLK] getNet]
    puts "clock pin of [$inst getName] joined to [[[$original findITerm CLK] getNet] getName]"
}
step_done clock_tree_synthesis

# SUBTREE DRIVERS
# The tree builder sets the root buffer of a subtree near its loads and leaves the clock gate or test
# clock mux that drives it where the placer put it. RMII gate of port 1 so drove 0.24 pF of wire with
# drive strength 1: 2.9 ns of the 6.9 ns insertion of that branch, against 3.1 ns for clk_core. In the
# test modes that difference took 357 hold cells on the crossings from clk_core, which func mode then
# missed by 3 ns. A driver whose loads lie more than 100 um away gets a strong buffer beside it.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master_name]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match u_core.u_clk_rst.u_mux_*.u_mux [$inst getName]]} {
        set output [$inst findITerm X]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= 100 * $dbu} continue
    set name [$inst getName]
    set drive_net [odb::dbNet_create $block ${name}_drive]
    $drive_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_drive_buffer]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $drive_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $buffer
    }
    puts [format "%-60s buffered, loads up to %6.1f um away" $name [expr {$reach / double($dbu)}]]
}

# The constraints are read again on the built trees, before any repair.
read_sdc constraints/func.sdc
set_false_path -to [get_ports {fe*_txd[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
legalize
step_done legalization

# FORWARDED-CLOCK OUTPUTS
# Each transmit pad takes its code from a DDR mux that the front-end clock selects, and the forwarded
# clock leaves through the same mux with constant inputs, so the codes change with the clock edge at
# the pins. Hold at the pins asks for them at least 1.0 ns after it, and a data pad falls about 0.6 ns
# faster than the clock pad rises (output hold -1.71 ns at fast in run r09). Every mux gets a strong
# buffer at its pad, so that data and clock pads see the same input slew, and each transmit mux a chain
# of delay cells behind it, as long as the fast-corner hold slack asks and the slow-corner setup slack
# allows. Both slacks come from sessions with one corner loaded. A cell adds about 0.26 ns at fast and
# 0.64 ns at slow (five cells on the r10 placement).
set core [$block getCoreArea]
proc pad_side_point {pad core} {
    set box [$pad getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}
# insert_buffer appends a number to the name that it is given, so each new buffer is found again as
# the driver of its pad's input.
proc pad_input_driver {pad} {
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver at [$pad getName]/c2p"
}
set drive_buffers {}
foreach pad [$block getInsts] {
    if {![string match u_pad_fe*_txd* [$pad getName]] && ![string match u_pad_fe_*_clk_o [$pad getName]]} continue
    lassign [pad_side_point $pad $core] x y
    set name [string range [$pad getName] 6 end]_drive
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$pad getName]/c2p] -buffer_name $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [pad_input_driver $pad]
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
        error "[$pad getName] is driven by [$buffer getName], not by its new buffer"
    }
    lappend drive_buffers $name [$buffer getName]
}
legalize
write_db $out_dir/4_cts_forward.odb
set forward_slack {}
foreach corner {fast slow} {
    set log $out_dir/4_cts_forward_$corner.log
    exec env DB_IN=$out_dir/4_cts_forward.odb CORNER=$corner openroad -no_splash -exit \
        [file join [file dirname [info script]] forward.tcl] > $log 2>@1
    foreach line [split [exec cat $log] "\n"] {
        if {[regexp {^txd fe(\d) (hold|setup) (\S+)$} $line -> port check slack]} {
            dict set forward_slack $port $check $slack
        }
    }
}
set fast_delay 0.26
set slow_delay 0.64
foreach port {0 1 2 3} {
    if {![dict exists $forward_slack $port hold] || ![dict exists $forward_slack $port setup]} {
        error "no output slack of fe${port}_txd"
    }
    set hold_slack [dict get $forward_slack $port hold]
    set setup_slack [dict get $forward_slack $port setup]
    set count [expr {max(0, int(ceil((0.15 - $hold_slack) / $fast_delay)))}]
    while {$count > 0 && $setup_slack - $count * $slow_delay < 0.3} {
        incr count -1
    }
    puts [format "fe%d_txd: hold %.3f ns at fast, setup %.3f ns at slow, %d delay cells" $port $hold_slack $setup_slack $count]
    foreach {name buffer} $drive_buffers {
        if {![string match fe${port}_txd* $name]} continue
        set input [get_pins $buffer/A]
        if {[llength $input] != 1} {
            error "no input pin on $buffer"
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $input -buffer_name ${name}_delay
        }
        set chain 0
        set inst [$block findInst $buffer]
        while {1} {
            set driver ""
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_dlygate4sd3_1"} break
            incr chain
            set inst $driver
        }
        if {$chain != $count} {
            error "$name has $chain delay cells, not $count"
        }
    }
}
legalize
file delete $out_dir/4_cts_forward.odb
step_done forwarded_clock_outputs

# SRAM CLOCK LEAD
# Clock arrival at each SRAM against the mean arrival at the flops that take its A_DOUT.
set file [open $out_dir/sram_clock.rpt w]
foreach {iterm net} $sram_clocks {
    set inst [$iterm getInst]
    set sram_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    set total 0.0
    set count 0
    foreach dout [$inst getITerms] {
        if {![string match A_DOUT* [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
        foreach load [[$dout getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set pin [get_pins [[$load getInst] getName]/CLK]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set flop_arrival [expr {$count ? $total / $count : 0.0}]
    puts $file [format "%-48s A_CLK %6.3f ns  A_DOUT flops %6.3f ns (%2d)  lead %6.3f ns" \
        [$inst getName] $sram_arrival $flop_arrival $count [expr {$flop_arrival - $sram_arrival}]]
}
close $file

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, with the functional constraints. The test modes
# get their own hold repair afterwards (hold.tcl).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning
step_done setup_repair
# Hold repair may use the delay cells that synthesis leaves out. It may not break setup: allowed to,
# it padded paths that then missed func setup by 2.7 ns at global route.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05
step_done hold_repair
legalize
check_placement -verbose
global_connect
step_done detailed_placement

write_db $out_dir/4_cts.odb
