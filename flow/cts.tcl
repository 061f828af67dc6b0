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

# ROOT CLOCK GATES
# Every port gate stands at the root of its clock, with its enable register and enable synchronizer,
# beside the driver of the clock net (the pad's core side for clk_core, the test clock mux otherwise).
proc pad_side_point {pad core} {
    set box [$pad getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set core [$block getCoreArea]
set root_gates {}
set root_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_root_gate_* $name] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    } elseif {[string match *root_enable_* $name] || [string match *u_sync_root_* $name]} {
        lappend root_cells $inst
    }
}
if {[llength $root_gates] == 0} {
    error "no root clock gate (*u_root_gate_*) in the netlist"
}
set root_nets {}
set root_gate_net {}
foreach gate $root_gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "root gate [$gate getName] has no clock"
    }
    dict set root_gate_net [$gate getName] $net
    if {[lsearch -exact $root_nets $net] < 0} {
        lappend root_nets $net
    }
}
# The test clock muxes leave the region of the clock and reset logic for their clock input pads,
# before the root gates are placed beside them. In the region, the front-end select path and the
# forwarded clock shared a detour of about 3 mm, and the derates on a shared path count in full against
# the pad timing (0.23 ns at fast). Gates placed beside a mux that moved afterwards sat behind up to
# seven wire-repair buffers in run r11.
set test_muxes {fe_e u_pad_fe_e_clk_i fe_n u_pad_fe_n_clk_i rmii u_pad_rmii_ref_clk}
foreach {clock pad_name} $test_muxes {
    set mux [$block findInst u_core.u_clk_rst.u_mux_$clock.u_mux]
    set pad [$block findInst $pad_name]
    if {$mux eq "NULL" || $pad eq "NULL"} {
        error "no clock mux or clock pad for $clock"
    }
    if {[$mux getGroup] ne "NULL"} {
        [$mux getGroup] removeInst $mux
    }
    $mux setLocation {*}[pad_side_point $pad $core]
    $mux setPlacementStatus PLACED
}

set root_points {}
foreach net $root_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] of a root gate has no driver"
    }
    if {[[$driver getMaster] isPad]} {
        dict set root_points $net [pad_side_point $driver $core]
    } else {
        dict set root_points $net [$driver getLocation]
    }
}
# Enable registers and synchronizers sit with the gates of their own clock.
foreach inst [concat $root_gates $root_cells] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "root cell [$inst getName] has no clock pin on a net"
    }
    set net [$clock_pin getNet]
    if {![dict exists $root_points $net]} {
        error "root cell [$inst getName] is clocked by [$net getName], which clocks no root gate"
    }
    $inst setLocation {*}[dict get $root_points $net]
    $inst setPlacementStatus PLACED
}
dict for {net point} $root_points {
    puts "root point of [$net getName] at [lmap value $point {expr {$value / 1000.0}}] um"
}
puts "[llength $root_gates] root gates and [llength $root_cells] enable and synchronizer cells at their clock roots"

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

# FRONT-END PAD REGISTERS
# The transmit muxes go to their pads and the transmit DDR flops beside them. The DDR flops, the
# fall-edge inverters and the select gates of the muxes leave the clock net while the trees are built, and get a
# shallow tree of their own along the pad row afterwards, out of the balancing of the gated branches.


set pad_groups {}
set pad_roots {}
set muxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^fe(\d)_(rx|tx)_clock_fall_inverter$} $name -> port direction]} {
        set pin [$inst findITerm A]
        set group fe${port}_${direction}
    } elseif {![regexp {^u_core\.g_port\\?\[(\d)\\?\]\.u_port\.u_fe_(rx|tx)_ddr\.(.*)$} $name -> port direction rest]} {
        continue
    } elseif {[regexp {^g_txd\\?\[(\d)\\?\]\.u_(mux|select)$} $rest -> bit cell]} {
        set pin [$inst findITerm A]
        set group select
        set pad [$block findInst u_pad_fe${port}_txd$bit]
        if {$cell eq "mux"} {
            dict set muxes $port $bit $inst
        }
    } elseif {[regexp {^g_clock\.u_(mux|select)$} $rest -> cell]} {
        set pin [$inst findITerm A]
        set group select
        set pad [$block findInst [expr {$port < 2 ? "u_pad_fe_e_clk_o" : "u_pad_fe_n_clk_o"}]]
    } else {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        if {[string match sg13g2_inv_* [[[net_driver [$pin getNet]] getMaster] getName]]} continue
        set group fe${port}_${direction}
    }
    if {$group eq "select"} {
        if {$pad eq "NULL"} {
            error "no pad for $name"
        }
        $inst setLocation {*}[pad_side_point $pad $core]
        $inst setPlacementStatus PLACED
        if {[string match *u_mux $name]} continue
    }
    set edge [expr {$port < 2 ? "fe_e" : "fe_n"}]
    set net [$pin getNet]
    if {$net eq "NULL" || ([dict exists $pad_roots $edge] && [dict get $pad_roots $edge] ne $net)} {
        error "$name is not on the clock net of the other $edge pad registers"
    }
    dict set pad_roots $edge $net
    dict lappend pad_groups $edge $group $pin
    $pin disconnect
}
# Transmit DDR flops beside their own mux
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.g_port\\?\[(\d)\\?\]\.u_port\.u_fe_tx_ddr\.(high|low)_phase_bits\\?\[(\d)\\?\]} [$inst getName] -> port phase bit]} continue
    if {![dict exists $muxes $port $bit]} {
        error "no transmit mux for [$inst getName]"
    }
    $inst setLocation {*}[[dict get $muxes $port $bit] getLocation]
    $inst setPlacementStatus PLACED
}
foreach edge [dict keys $pad_groups] {
    set counts {}
    foreach {group pin} [dict get $pad_groups $edge] {
        dict incr counts $group
    }
    puts "$edge pad registers: $counts"
}
legalize
# Later legalization moved a test clock mux 1.5 mm away from its pad, so both stay fixed until the
# end of the stage.
foreach {clock pad_name} $test_muxes {
    [$block findInst u_core.u_clk_rst.u_mux_$clock.u_mux] setPlacementStatus FIRM
}

# CLOCK TREES
# Fanout is limited to 8 on every net, clock nets too, so leaf clusters hold at most 8 sinks. Buffers
# of one size every 300 um took a quarter off the clock-network power at equal skew (run r10 placement).
# The tree builder moved each root gate toward its loads (port 0's front-end gate from its clock pad
# to the middle of the die in run r11), so the gates stay fixed until the end of the stage.
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -dont_use_dummy_load
foreach {iterm net} $sram_clocks {
    $iterm connect $net
}

# ROOT GATES ON THE ROOT NET
# The tree builder takes the root gates as sinks of the root tree and clocks them a whole tree
# insertion late. Each gate goes back onto the net of its clock source, and the buffers left without
# loads are removed.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^clone_\d+_(.*)$} $name -> original] && [dict exists $root_gate_net $original]} {
        dict set root_gate_net $name [dict get $root_gate_net $original]
        lappend root_gates $inst
    }
    if {![dict exists $root_gate_net $name]} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [dict get $root_gate_net $name]
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}

# PAD-REGISTER TREES
# One buffer an edge on the root net, and under it one buffer for each group of a port (receive DDR
# flops with their fall inverter, transmit DDR flops with theirs) and one for the select gates. The
# select buffer drives the select gates of the data and forwarded-clock muxes of both ports of the
# edge, so that their clock path is common up to it.
proc place_at_centroid {inst iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}
proc clock_buffer {block master name iterms} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    place_at_centroid $buffer $iterms
    return $buffer
}
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set group_buffer [[ord::get_db] findMaster sg13g2_buf_8]
dict for {edge pins} $pad_groups {
    set groups {}
    foreach {group pin} $pins {
        dict lappend groups $group $pin
    }
    set inputs {}
    dict for {group iterms} $groups {
        if {[llength $iterms] > 8} {
            error "$edge $group has [llength $iterms] loads"
        }
        set master [expr {$group eq "select" ? $strong_buffer : $group_buffer}]
        set buffer [clock_buffer $block $master ${edge}_${group}_clock $iterms]
        lappend inputs [$buffer findITerm A]
    }
    set edge_buffer [clock_buffer $block $strong_buffer ${edge}_pad_clock $inputs]
    [$edge_buffer findITerm A] connect [dict get $pad_roots $edge]
    puts "$edge pad-register tree: [dict size $groups] groups under [$edge_buffer getName]"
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

# TREE BUFFER FANOUT
# The tree builder clusters no sinks on a small gated net, and its H-tree gets buffers only at the
# root and at the leaves, since no branch of so small a region reaches the 300 um buffer distance. A
# gated net of about 60 sinks gets four levels, so its root buffer drove all 16 leaf buffers (19 pins
# over the fanout limit of 8 in run r12b). The loads of such a buffer are halved by position until
# each part holds at most 8, and each part gets a buf_8 at its centre.
proc split_by_position {iterms} {
    if {[llength $iterms] <= 8} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]]] \
        [split_by_position [lrange $sorted $half end]]]
}
proc split_crowded_nets {block master drivers} {
    set crowded {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver ne "" && [string match $drivers [[$driver getMaster] getName]] && [llength $loads] > 8} {
            lappend crowded $driver $net $loads
        }
    }
    foreach {driver net loads} $crowded {
        set parts [split_by_position $loads]
        set index 0
        foreach part $parts {
            foreach iterm $part {
                $iterm disconnect
            }
            set buffer [clock_buffer $block $master [$driver getName]_part_$index $part]
            [$buffer findITerm A] connect $net
            incr index
        }
        puts "[$driver getName]: [llength $loads] loads in [llength $parts] parts"
    }
    puts "[expr {[llength $crowded] / 3}] clock drivers over a fanout of 8 split"
}
split_crowded_nets $block $group_buffer sg13g2_buf_*

# LEAF SIZING
# A leaf buffer drives a few registers near it, and buf_8 is sized for the 300 um branches above.
# A leaf whose net holds registers only and spans at most 200 um (half perimeter) goes to buf_4; the
# pad-register groups keep their buffers. At the hold stage of the r19 floorplan, sizing every such
# leaf took the clock buffers from 156,100 to 123,400 um2 at an equal clk_core spread (0.606 against
# 0.611 ns), but a clock-pin slew of 0.190 ns at slow came on leaves that span up to 540 um, and no
# leaf of 200 um or less saw more than 0.111 ns (run r20 placement).
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_span [um 200]
set leaves 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || [string match *_clock_buffer [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0} continue
    set span [$output getTermBBox]
    if {[$span dx] + [$span dy] > $leaf_span} continue
    set sinks 0
    set others 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isPad] || [string match sg13g2_buf_* [$master getName]]
                || [string match sg13g2_*lgcp_* [$master getName]]} {
            incr others
        } else {
            incr sinks
        }
    }
    if {$others == 0 && $sinks > 0 && $sinks <= 8} {
        $inst swapMaster $leaf_buffer
        incr leaves
    }
}
puts "leaf buffers to buf_4: $leaves"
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

# SRAM CLOCK BUFFERS
# With the gates at the root, the subtree root that an SRAM clock pin returns to lies by its gate, up
# to 1.5 mm away (754 ps of slew at typical on A_CLK). Each SRAM clock pin gets a buffer beside it.
foreach {iterm net} $sram_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]_clock
    set drive_net [odb::dbNet_create $block $name]
    $drive_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $strong_buffer ${name}_buffer]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $drive_net
    [$buffer findITerm X] connect $drive_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The constraints are read again on the built trees, before any repair. OpenSTA's network_changed,
# needed after buffers are inserted (below), also drops the case analysis and the port settings, so
# the test clock muxes then passed clk_core as well and the front-end branches read 3 ns late.
proc read_constraints {mode} {
    sta::network_changed
    read_sdc constraints/$mode.sdc
    # Inside a proc, OpenSTA parses the calling line as a list, which a braced pattern breaks.
    if {$mode eq "func"} {
        set outputs [get_ports {fe*_txd[*]}]
        set_false_path -to $outputs
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_constraints func
# Without a limit, a tree buffer drove six timestamp flops of port 3 over a long wire (296 ps of
# clock-pin slew at typical, run r10).
# The repair may use buf_8 and buf_16 only. With buf_2 and buf_4 among its 746 buffers (up to 0.22 ns a
# stage), the latest clk_core register came 0.39 ns later and the leaf balance below took 434 buffers
# instead of 334 (run r13 placement).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
repair_clock_nets -max_wire_length 300
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
legalize
step_done legalization

# BRANCH BALANCE AT THE ROOT GATES
# Each root gate and the ungated tree beside it form the branches of one clock root. A branch that
# reaches its registers earlier than the latest one gets buffers ahead of it, counted from the slow
# corner, in three rounds. The pad-register trees and the test clock inputs stay out.
proc branch_walk {net} {
    set pins {}
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_root_gate_* [$inst getName]] && [string match sg13g2_*lgcp_* $master]} {
            set gated 1
            continue
        }
        if {[string match *_pad_clock_buffer [$inst getName]] || [[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*lgcp_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [branch_walk [$output getNet]] below below_gated
                    lappend pins {*}$below
                    set gated [expr {$gated || $below_gated}]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N GATE}} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return [list $pins $gated]
}
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach name $pins {
        set pin [get_pins $name]
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
        set total [expr {$total + min($rise, $fall)}]
        incr count
    }
    return [expr {$count ? $total / $count : "none"}]
}
# The entries of the ungated branch are the highest pins below the root net that lead to no root gate.
proc ungated_entries {net} {
    set entries {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match *_pad_clock_buffer $name] || [string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        if {[string match *u_root_gate_* $name] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set output [$term getNet]
            }
        }
        if {$output eq ""} continue
        lassign [branch_walk $output] pins gated
        if {$gated} {
            lappend entries {*}[ungated_entries $output]
        } else {
            lappend entries $name/[[$iterm getMTerm] getName] $pins
        }
    }
    return $entries
}
set balance_step 0.12
estimate_parasitics -placement
foreach round {1 2 3} {
    foreach net $root_nets {
        set branches {}
        set entries {}
        foreach gate $root_gates {
            if {[dict get $root_gate_net [$gate getName]] ne $net} continue
            lassign [branch_walk [[$gate findITerm GCLK] getNet]] pins
            dict set branches [$gate getName] $pins
            dict set entries [$gate getName] [list [$gate getName]/CLK]
        }
        foreach {entry pins} [ungated_entries $net] {
            dict lappend branches ungated {*}$pins
            dict lappend entries ungated $entry
        }
        set arrivals {}
        dict for {branch pins} $branches {
            set mean [mean_arrival $pins]
            if {$mean ne "none"} {
                dict set arrivals $branch $mean
            }
        }
        if {[dict size $arrivals] < 2} continue
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        dict for {branch mean} $arrivals {
            # Three rounds each take up most of what is left, so that no branch overshoots.
            set count [expr {int(0.8 * ($latest - $mean) / $balance_step)}]
            puts [format "round %d %-60s %5d registers  mean %6.3f ns  %2d buffers ahead" $round $branch \
                [llength [dict get $branches $branch]] $mean $count]
            if {$count == 0} continue
            set load_pins {}
            foreach name [dict get $entries $branch] {
                set pin [get_pins $name]
                if {[llength $pin] != 1} {
                    error "entry pin $name of branch $branch not found"
                }
                dict lappend load_pins [get_full_name [get_nets -of_objects $pin]] $pin
            }
            dict for {net_name pins} $load_pins {
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name balance
                }
            }
        }
    }
    # The timing graph is built again after each round. Updated in place, it kept an old level on a
    # lockup latch's data pin and OpenSTA stopped with STA-2300 in the next round.
    read_constraints func
}
step_done branch_balance

# LEAF BALANCE
# Wire repair buffers the long tree nets unevenly, and the trees below the inner clock gates start no
# earlier than the registers beside them, so the registers of one gated branch still spread over 1.9 ns
# after the branch balance (port 2 core, run r13 placement). Each clock gets a window that ends at its
# latest register and spans 0.6 of its skew limit (a tenth of its period). Walking down from the root,
# a subtree whose registers all lie before the end of the window, and some before its start, gets buffers
# ahead of it, so that a whole early subtree shares one chain. The clk_core registers then spread over
# 0.69 ns instead of 2.33 ns, for 334 buffers (run r13 placement).
# SRAM clock pins count as registers here, as they do in the clock check. Their lead on the A_DOUT flops
# falls to -0.01 to 0.25 ns, and the read paths keep 0.83 ns of setup slack at slow.
proc register_window {net} {
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin $name/[[$iterm getMTerm] getName]
        if {[string match *_pad_clock_buffer $name]} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_*lgcp_* $master]} {
            set below {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set below [register_window [$output getNet]]
                }
            }
            if {[llength $below] == 0} continue
            dict set ::windows $pin $below
            lassign $below pin_low pin_high
        } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in {CLK GATE_N GATE}} {
            set pin_low [mean_arrival [list $pin]]
            if {$pin_low eq "none"} continue
            set pin_high $pin_low
            set ::window_register $pin
        } else {
            continue
        }
        set low [expr {$low eq "" ? $pin_low : min($low, $pin_low)}]
        set high [expr {$high eq "" ? $pin_high : max($high, $pin_high)}]
    }
    return [expr {$low eq "" ? {} : [list $low $high]}]
}
# Early subtrees on one net share the first buffers of their chains. With a chain each, the seven
# chains on the clk_core root net and the three test feeds left its pad with 12 loads against the
# fanout limit of 8 (run r14 tree stage). Shared, the chains took 261 buffers instead of 334, the
# root net kept 6 loads and the clk_core registers spread over 0.67 ns instead of 0.69 ns (trial on
# the run r14 placement).
proc delay_early {net shift start end} {
    set entries {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $::windows $pin]} continue
        lassign [dict get $::windows $pin] low high
        set low [expr {$low + $shift}]
        set high [expr {$high + $shift}]
        if {$low >= $start} continue
        set count [expr {max(0, int(min($start - $low, 0.8 * ($end - $high)) / $::balance_step))}]
        lappend entries $pin $count $inst
    }
    set added 0
    for {set level 0} {1} {incr level} {
        set pins {}
        foreach {pin count inst} $entries {
            if {$count > $level} {
                lappend pins [get_pins $pin]
            }
        }
        if {[llength $pins] == 0} break
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name leaf_balance
        incr added
    }
    foreach {pin count inst} $entries {
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr added [delay_early [$output getNet] [expr {$shift + $count * $::balance_step}] $start $end]
            }
        }
    }
    return $added
}
set leaf_windows {}
foreach round {1 2 3} {
    foreach net $root_nets {
        set windows {}
        lassign [register_window $net] low high
        if {$low eq ""} continue
        if {![dict exists $leaf_windows $net]} {
            set clock [lindex [get_property [get_pins $window_register] clocks] 0]
            set width [expr {0.6 * [get_property $clock period] / 10.0}]
            dict set leaf_windows $net [list [expr {$high - $width}] $high]
        }
        lassign [dict get $leaf_windows $net] start end
        set added [delay_early $net 0.0 $start $end]
        puts [format "leaf round %d %-24s registers %6.3f to %6.3f ns  window %6.3f to %6.3f ns  %3d buffers ahead" \
            $round [$net getName] $low $high $start $end $added]
    }
    # Legalization spreads a chain that was inserted at one point, which slows it. Legalized once at the
    # end, with chains that filled the whole room before the end of the window, the latest clk_core
    # register moved from 5.21 ns before the last round to 5.67 ns (trial on the run r13 placement). A
    # chain now takes at most 0.8 of that room, and each round measures legalized chains.
    legalize
    read_constraints func
}
foreach net $root_nets {
    set windows {}
    lassign [register_window $net] low high
    if {$low ne ""} {
        puts [format "leaf balance %-24s registers %6.3f to %6.3f ns" [$net getName] $low $high]
    }
}
step_done leaf_balance

# RECEIVE PAD REGISTERS
# Sign-off holds every receive DDR flop within 0.75 ns of the mean clock arrival over all registers of
# its front-end clock, each flop on its own active edge. The clock input pad falls 0.59 ns slower than
# it rises at the slow corner, so the fall-edge flops of a port see the clock about 0.8 ns after its
# rise-edge flops, while the gated branches set the mean. The receive group nearer the edge buffer had
# its rise-edge flops 0.81 ns before the mean (ports 0 and 2, run r14 tree stage). The rise-edge flops
# of each group get buffers of their own until they come within a step of the mean, and never past the
# fall-edge flops of their group. Those keep their clock, because they set the receive hold, which
# binds at slow (0.09 ns at fe2_rxd[2] on the r14 tree). With 21 buffers the port skew at slow fell to
# 0.37 ns and that hold slack rose to 0.12 ns (trial on the run r14 placement).
# A fall-edge flop sits behind its own inverter, so the rising edge at its pin comes half a period late.
proc edge_arrival {pin half_period} {
    set rise [get_property $pin arrival_max_rise]
    return [expr {$rise >= $half_period ? $rise - $half_period : $rise}]
}
proc receive_flops {net} {
    set rise {}
    set fall {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend fall [get_pins [[$load getInst] getName]/CLK]
                }
            }
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend rise {*}[lindex [receive_flops [[$inst findITerm X] getNet]] 0]
        } else {
            lappend rise [get_pins [$inst getName]/CLK]
        }
    }
    return [list $rise $fall]
}
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach round {1 2 3} {
    foreach edge [dict keys $pad_groups] {
        set clock [get_clocks ${edge}_clk]
        set half [expr {[get_property $clock period] / 2.0}]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend arrivals [edge_arrival $pin $half]
            }
        }
        if {[llength $arrivals] == 0} {
            error "no register on ${edge}_clk"
        }
        set mean [mean_of $arrivals]
        foreach inst [$block getInsts] {
            if {![string match ${edge}_fe*_rx_clock_buffer [$inst getName]]} continue
            lassign [receive_flops [[$inst findITerm X] getNet]] rise fall
            if {[llength $rise] == 0 || [llength $fall] == 0} {
                error "[$inst getName] drives no rise-edge or no fall-edge receive flop"
            }
            set rise_mean [mean_of [lmap pin $rise {edge_arrival $pin $half}]]
            set fall_mean [mean_of [lmap pin $fall {edge_arrival $pin $half}]]
            set added [expr {max(0, int(0.8 * (min($mean, $fall_mean) - $rise_mean) / $balance_step))}]
            puts [format "receive round %d %-26s rise-edge flops %6.3f ns  fall-edge flops %6.3f ns  mean of %s %6.3f ns  %d buffers ahead" \
                $round [$inst getName] $rise_mean $fall_mean ${edge}_clk $mean $added]
            for {set index 0} {$index < $added} {incr index} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $rise -buffer_name receive_balance
            }
        }
    }
    legalize
    read_constraints func
}
step_done receive_pad_registers

# TEST CLOCK FEEDS
# In the test modes the front-end and RMII trees take clk_core at their muxes, which stand at their
# clock pads up to 2.9 mm from the clk_core root. Fed through the ungated core branch and its balance
# buffers, the front-end registers saw clk_core 2.4 ns after the core registers in capture mode (run
# r11b). Each test input gets its own feed from the root, a strong buffer every 500 um on the straight
# line to its mux, and then buffers ahead of the mux until the mean arrival of its registers in
# capture mode comes within a step of the mean over the clk_core registers. At 300 um the front-end
# registers were still 0.9 to 1.1 ns late (run r12, ten buffers a feed).
proc clock_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || ([string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N GATE}} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}
set feed_step [expr {500 * $dbu}]
set test_feeds {}
foreach {iterm net} $test_clocks {
    set mux [$iterm getInst]
    if {![dict exists $root_points $net]} {
        error "test clock input of [$mux getName] came from [$net getName], which is no clock root"
    }
    lassign [dict get $root_points $net] root_x root_y
    lassign [$mux getLocation] mux_x mux_y
    set count [expr {max(1, int(ceil((abs($mux_x - $root_x) + abs($mux_y - $root_y)) / double($feed_step))))}]
    set name [regsub {^u_core\.u_clk_rst\.u_mux_(\w+)\.u_mux$} [$mux getName] {\1}]_test_feed
    set feed_net $net
    for {set index 0} {$index < $count} {incr index} {
        # Verilator refuses an instance named like a net, so buffer and net names differ.
        set buffer [odb::dbInst_create $block $strong_buffer ${name}_buffer_${index}]
        [$buffer findITerm A] connect $feed_net
        set feed_net [odb::dbNet_create $block ${name}_${index}]
        $feed_net setSigType CLOCK
        [$buffer findITerm X] connect $feed_net
        $buffer setLocation [expr {$root_x + ($mux_x - $root_x) * $index / $count}] \
            [expr {$root_y + ($mux_y - $root_y) * $index / $count}]
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $feed_net
    dict set test_feeds [$mux getName] $count
}
legalize
# All three test inputs came from the clk_core root net.
set core_root [lindex $test_clocks 1]
foreach round {1 2} {
    read_constraints capture
    set core_mean [mean_arrival [clock_sinks $core_root]]
    foreach {iterm net} $test_clocks {
        set mux [$iterm getInst]
        set mean [mean_arrival [clock_sinks [[$mux findITerm X] getNet]]]
        if {$core_mean eq "none" || $mean eq "none"} {
            error "no capture-mode arrival below [$mux getName] or at the clk_core registers"
        }
        set count [expr {max(0, int(0.8 * ($core_mean - $mean) / $balance_step))}]
        puts [format "test feed round %d %-36s %2d feed buffers  mean %6.3f ns  clk_core %6.3f ns  %2d buffers ahead" \
            $round [$mux getName] [dict get $test_feeds [$mux getName]] $mean $core_mean $count]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$mux getName]/A1] -buffer_name test_balance
        }
    }
}
legalize
read_constraints func
step_done test_clock_feeds

# ROOT NET FANOUT
# A clock net that still drives more than 8 loads gets one more buffer stage for all of its loads. On
# the clk_core root net this put the launch and capture clocks of rx_fifo_full of port 0 under
# different parts, which took 0.025 ns of reconvergence credit from that path (trial on the run r14
# placement), so it stays a last resort behind the shared leaf-balance chains.
split_crowded_nets $block $group_buffer *
legalize
read_constraints func

# FORWARDED-CLOCK OUTPUTS
# Each transmit pad takes its code from a DDR mux that the front-end clock selects, and the forwarded
# clock leaves through the same mux with constant inputs, so the codes change with the clock edge at
# the pins. Hold at the pins asks for them at least 1.0 ns after it, and a data pad falls about 0.6 ns
# faster than the clock pad rises (output hold -1.71 ns at fast in run r09). Every mux gets a strong
# buffer at its pad, so that data and clock pads see the same input slew, and each transmit mux a chain
# of delay cells behind it, as long as the fast-corner hold slack asks and the slow-corner setup slack
# allows. Both slacks come from sessions with one corner loaded. A cell adds about 0.26 ns at fast and
# 0.64 ns at slow (five cells on the r10 placement).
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
    set check [expr {$corner eq "fast" ? "hold" : "setup"}]
    foreach line [split [exec cat $log] "\n"] {
        if {[regexp "^txd fe(\\d) $check (\\S+)\$" $line -> port slack]} {
            dict set forward_slack $port $check $slack
        }
    }
}
# Long cells make up most of the delay and short ones the rest, so that a pin is not short of hold by
# most of a long cell. Delays are with the derates of each check (run r11 path reports).
set delays {sg13g2_dlygate4sd3_1 {0.24 0.64} sg13g2_dlygate4sd1_1 {0.09 0.26}}
lassign [dict get $delays sg13g2_dlygate4sd3_1] long_fast long_slow
lassign [dict get $delays sg13g2_dlygate4sd1_1] short_fast short_slow
foreach port {0 1 2 3} {
    if {![dict exists $forward_slack $port hold] || ![dict exists $forward_slack $port setup]} {
        error "no output slack of fe${port}_txd"
    }
    set hold_slack [dict get $forward_slack $port hold]
    set setup_slack [dict get $forward_slack $port setup]
    set need [expr {max(0.0, 0.1 - $hold_slack)}]
    set long [expr {int($need / $long_fast)}]
    set short [expr {int(ceil(($need - $long * $long_fast) / $short_fast))}]
    while {$long + $short > 0 && $setup_slack - $long * $long_slow - $short * $short_slow < 0.3} {
        if {$short > 0} {
            incr short -1
        } else {
            incr long -1
        }
    }
    puts [format "fe%d_txd: hold %.3f ns at fast, setup %.3f ns at slow, %d long and %d short delay cells" \
        $port $hold_slack $setup_slack $long $short]
    foreach {name buffer} $drive_buffers {
        if {![string match fe${port}_txd* $name]} continue
        set input [get_pins $buffer/A]
        if {[llength $input] != 1} {
            error "no input pin on $buffer"
        }
        foreach {master count} [list sg13g2_dlygate4sd3_1 $long sg13g2_dlygate4sd1_1 $short] {
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $master -load_pins $input -buffer_name ${name}_delay
            }
        }
        set chain {}
        set inst [$block findInst $buffer]
        while {1} {
            set driver ""
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![dict exists $delays [[$driver getMaster] getName]]} break
            dict incr chain [[$driver getMaster] getName]
            set inst $driver
        }
        foreach {master count} [list sg13g2_dlygate4sd3_1 $long sg13g2_dlygate4sd1_1 $short] {
            set found [expr {[dict exists $chain $master] ? [dict get $chain $master] : 0}]
            if {$found != $count} {
                error "$name has $found cells $master, not $count"
            }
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
# The enable and synchronizer cells moved to the root gates above hang on the scan_en tree, which the
# functional case analysis hides from repair, so it is lifted while the nets are repaired. Without
# this, their scan enable pins saw 4.4 ns of slew at sign-off in run r12b.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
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

foreach {clock pad_name} $test_muxes {
    [$block findInst u_core.u_clk_rst.u_mux_$clock.u_mux] setPlacementStatus PLACED
}
foreach gate $root_gates {
    $gate setPlacementStatus PLACED
}
write_db $out_dir/4_cts.odb
