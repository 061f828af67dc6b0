set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_count 8
set scan_lockup_master sg13g2_dllrq_1
set scan_out_master sg13g2_mux2_1

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pad_net {pad pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        error "pad $pad not found"
    }
    return [[$inst findITerm $pin] getNet]
}

proc driver_master {net} {
    global driver_masters
    if {![info exists driver_masters($net)]} {
        set driver_masters($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_masters($net) [[[$iterm getInst] getMaster] getName]
                break
            }
        }
    }
    return $driver_masters($net)
}

# The TAP stays off the chains. Synthesis names some of its registers after the nets they drive, so it
# is found by its clock, traced back through inverters and clock gates to the tck pad.
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set start $net
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_inv_* - sg13g2_buf_* { set next [[$inst findITerm A] getNet] }
                sg13g2_slgcp_* { set next [[$inst findITerm CLK] getNet] }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            set clock_sources($start) $net
            return $net
        }
        set net $next
    }
}

proc on_tck {inst} {
    return [expr {[clock_source [[$inst findITerm CLK] getNet]] eq [pad_net u_pad_tck p2c]}]
}

# Each flop becomes its scan twin in place. swapMaster refuses masters with more pins, so a new instance
# takes over the connections and the name.
proc replace_scan_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master] || [on_tck $inst]} continue
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}.scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        incr count
    }
    return $count
}

proc scan_flops {} {
    global scan_twins
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_synchronizer_input {inst} {
    return [regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through one clock branch: bands of the given height, left to right and back.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc q_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        [odb::dbNet_create $block "[$inst getName].scan_q"] setSigType SIGNAL
        $iterm connect [$block findNet "[$inst getName].scan_q"]
    }
    return [$iterm getNet]
}

proc add_cell {master name near} {
    set db [ord::get_db]
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
    lassign [centre $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The functional clock domain of a flop: the pad clock that its clock source selects in functional mode.
proc clock_domain {inst} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set pads {core u_pad_clk_core rmii u_pad_rmii_ref_clk fe_e u_pad_fe_e_clk_i fe_n u_pad_fe_n_clk_i}
    dict for {domain pad} $pads {
        if {$source eq [pad_net $pad p2c]} {
            return $domain
        }
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set selected [[[$iterm getInst] findITerm A0] getNet]
            dict for {domain pad} $pads {
                if {$selected eq [pad_net $pad p2c]} {
                    return $domain
                }
            }
        }
    }
    error "[$inst getName] is clocked from no pad clock"
}

proc is_falling {clock} {
    return [string match sg13g2_inv_* [driver_master $clock]]
}

# One domain's flops: falling-edge branches first, each branch in serpentine order with the first
# stages of its synchronizers ahead of the rest, so that no first stage ends a branch.
proc domain_order {insts} {
    set branches [dict create]
    foreach inst $insts {
        dict lappend branches [[$inst findITerm CLK] getNet] $inst
    }
    set falling {}
    set rising {}
    dict for {clock members} $branches {
        if {[is_falling $clock]} {
            lappend falling $clock
        } else {
            lappend rising $clock
        }
    }
    set order {}
    foreach clock [concat $falling $rising] {
        set first_stages {}
        set others {}
        foreach inst [serpentine [dict get $branches $clock] [um 60]] {
            if {[is_synchronizer_input $inst]} {
                lappend first_stages $inst
            } else {
                lappend others $inst
            }
        }
        lappend order {*}$first_stages {*}$others
    }
    return $order
}

# A flop whose successor in the chain sits on another clock branch drives a lockup latch or a long wire
# as well, which a synchronizer's first stage must never do. Such a first stage changes places with the
# nearest earlier flop of its own branch that is no first stage.
proc keep_synchronizers_inside {chain} {
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set inst [lindex $chain $index]
        set clock [[$inst findITerm CLK] getNet]
        if {![is_synchronizer_input $inst] || [[[lindex $chain $index+1] findITerm CLK] getNet] eq $clock} continue
        set other [expr {$index - 1}]
        while {$other >= 0 && [[[lindex $chain $other] findITerm CLK] getNet] eq $clock
                && [is_synchronizer_input [lindex $chain $other]]} {
            incr other -1
        }
        if {$other < 0 || [[[lindex $chain $other] findITerm CLK] getNet] ne $clock} {
            error "no flop of its own branch can take the place of [$inst getName] before a branch change"
        }
        set moved [lindex $chain $other]
        set chain [lreplace $chain $other $other $inst]
        set chain [lreplace $chain $index $index $moved]
    }
    return $chain
}

# Chains are cut from one list ordered by clock domain, then branch, then place. Every chain starts on
# an RMII flop, since its scan input is an RMII pad, and steps between domains only to or from
# clk_core, whose crossings the functional constraints bound. A front-end domain therefore sits
# inside one chain, away from its ends. A lockup latch, open while the launching clock is low, goes
# wherever a chain moves between rising-edge branches.
proc stitch_scan_chains {report} {
    global scan_chain_count scan_lockup_master scan_out_master
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set test_mode [pad_net u_pad_test_mode p2c]

    set domains [dict create core {} rmii {} fe_e {} fe_n {}]
    set domain_of [dict create]
    foreach inst [scan_flops] {
        set domain [clock_domain $inst]
        dict set domain_of $inst $domain
        dict lappend domains $domain $inst
    }
    dict for {domain insts} $domains {
        dict set domains $domain [domain_order $insts]
    }
    set rmii [dict get $domains rmii]
    set core [dict get $domains core]
    set heads {}
    set rmii_rest {}
    foreach inst $rmii {
        if {[llength $heads] < $scan_chain_count && ![is_synchronizer_input $inst]} {
            lappend heads $inst
        } else {
            lappend rmii_rest $inst
        }
    }
    if {[llength $heads] < $scan_chain_count} {
        error "fewer RMII flops than scan chains"
    }

    # A falling-edge branch right after a rising-edge flop takes its bit in the same shift cycle. Chains
    # 1 and 3 hold the front-end domains and one such step each, so they take the spare flops first,
    # and the chains then agree within one flop both in flops and in shift cycles.
    set total [llength [scan_flops]]
    set spare_order {1 3}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        if {$k ni $spare_order} {
            lappend spare_order $k
        }
    }
    set starts {}
    set lengths {}
    set start 0
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set length [expr {$total / $scan_chain_count + ([lsearch $spare_order $k] < $total % $scan_chain_count)}]
        lappend starts $start
        lappend lengths [expr {$length - 1}]
        incr start [expr {$length - 1}]
    }
    set order $rmii_rest
    foreach {domain chain} {fe_e 1 fe_n 3} {
        set flops [dict get $domains $domain]
        set at [expr {max([lindex $starts $chain] + 1, [llength $order])}]
        if {$at + [llength $flops] > [lindex $starts [expr {$chain + 1}]] || $at - [llength $order] > [llength $core]} {
            error "the $domain domain does not fit inside scan chain $chain"
        }
        set fill [expr {$at - [llength $order]}]
        lappend order {*}[lrange $core 0 [expr {$fill - 1}]] {*}$flops
        set core [lrange $core $fill end]
    }
    lappend order {*}$core

    set chains {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set from [lindex $starts $k]
        set chain [concat [list [lindex $heads $k]] [lrange $order $from [expr {$from + [lindex $lengths $k] - 1}]]]
        set last [expr {[llength $chain] - 1}]
        set swap $last
        while {$swap > 0 && ([is_synchronizer_input [lindex $chain $swap]]
                || [dict get $domain_of [lindex $chain $swap]] ne [dict get $domain_of [lindex $chain $last]])} {
            incr swap -1
        }
        if {$swap != $last} {
            set moved [lindex $chain $swap]
            set chain [lreplace $chain $swap $swap [lindex $chain $last]]
            set chain [lreplace $chain $last $last $moved]
        }
        lappend chains [keep_synchronizers_inside $chain]
    }

    set tie [add_cell sg13g2_tiehi scan_lockup_tie [lindex $heads 0]]
    set high [odb::dbNet_create $block scan_lockup_high]
    [$tie findITerm L_HI] connect $high

    set file [open $report w]
    set latches 0
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set port [expr {$k / 2}]
        set bit [expr {$k % 2}]
        set chain [lindex $chains $k]
        set previous_net [pad_net u_pad_rmii${port}_txd$bit p2c]
        set previous_clock ""
        set previous_falling 1
        set previous_inst ""
        foreach inst $chain {
            set clock [[$inst findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_falling && ![is_falling $clock]} {
                # The latch takes the launching flop's clock, so it sits beside that flop. Beside the
                # capturing flop, 32 latches in run r09 hung up to 700 um of clock wire off their leaf
                # net and saw 415 ps of clock slew at typical.
                set latch [add_cell $scan_lockup_master "scan_lockup_$latches" $previous_inst]
                set latch_net [odb::dbNet_create $block "scan_lockup_$latches.q"]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm Q] connect $latch_net
                set previous_net $latch_net
                incr latches
            }
            [$inst findITerm SCD] connect $previous_net
            [$inst findITerm SCE] connect $scan_en
            set previous_net [q_net $inst]
            set previous_clock $clock
            set previous_falling [is_falling $clock]
            set previous_inst $inst
        }

        set pad [[ord::get_db_block] findInst u_pad_rmii${port}_rxd$bit]
        set c2p [$pad findITerm c2p]
        set functional [$c2p getNet]
        set mux [add_cell $scan_out_master "scan_out_mux_$k" $pad]
        set out_net [odb::dbNet_create $block "scan_out_pad_$k"]
        $c2p disconnect
        [$mux findITerm A0] connect $functional
        [$mux findITerm A1] connect $previous_net
        [$mux findITerm S] connect $test_mode
        [$mux findITerm X] connect $out_net
        $c2p connect $out_net
        puts $file "chain $k length [llength $chain] in rmii${port}_txd\[$bit\] out rmii${port}_rxd\[$bit\]"
        foreach inst $chain {
            puts $file "    [$inst getName]"
        }
    }
    puts $file "lockup latches $latches"
    close $file

    # Inferred clock gates come out of synthesis with their test enable tied low.
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set sce [$inst findITerm SCE]
        if {[string match sg13g2_tielo [driver_master [$sce getNet]]]} {
            $sce disconnect
            $sce connect $scan_en
            incr gates
        }
    }
    return [list $total $latches $gates]
}
