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

# The clock-tree branch of a flop is the net at its clock pin before the trees are built: a clock
# gate's output, a clock mux or pad net, or a front-end inverter. Repair buffers on it are looked through.
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[string match sg13g2_buf_* [driver_master $net]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [[[$iterm getInst] findITerm A] getNet]
                break
            }
        }
    }
    return $net
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# NEAREST-NEIGHBOUR WALKS
# Greedy walk through a group of flops, starting from a point
proc walk_flops {insts from} {
    set left {}
    foreach inst $insts {
        lappend left [list {*}[centre $inst] $inst]
    }
    lassign $from x y
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $left {
            set d [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend ordered $inst
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# Walk through groups of flops, each a branch's flops in one tile of the placement. The next group is
# the one with a flop nearest to the current end, a group of another branch counting as farther by
# the given step, and each group is walked whole. The first stages of synchronizers lead their group,
# so that each is followed by a flop of its own branch.
proc walk_groups {groups from branch_step} {
    set ordered {}
    set branch ""
    while {[llength $groups]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach group $groups {
            set step [expr {[lindex $group 0] eq $branch ? 0 : $branch_step}]
            foreach inst [lindex $group 1] {
                set d [expr {[distance [centre $inst] $from] + $step}]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $index
                }
            }
            incr index
        }
        set first_stages {}
        set others {}
        foreach inst [walk_flops [lindex $groups $best 1] $from] {
            if {[is_synchronizer_input $inst]} {
                lappend first_stages $inst
            } else {
                lappend others $inst
            }
        }
        set walked [concat $first_stages $others]
        lappend ordered {*}$walked
        set from [centre [lindex $walked end]]
        set branch [lindex $groups $best 0]
        set groups [lreplace $groups $best $best]
    }
    return $ordered
}

# Groups of a walk: flops of one branch in one tile, a first stage in the tile of its companion.
proc tile_groups {insts tile companion_of} {
    set groups [dict create]
    foreach inst $insts {
        set anchor [expr {[dict exists $companion_of $inst] ? [dict get $companion_of $inst] : $inst}]
        lassign [centre $anchor] x y
        dict lappend groups [list [branch_of $inst] [expr {$x / $tile}] [expr {$y / $tile}]] $inst
    }
    set found {}
    dict for {key members} $groups {
        lappend found [list [lindex $key 0] $members]
    }
    return $found
}

# REGIONS
# Recursive bisection, alternately in x and y, into regions of given flop counts. An item is a list
# of x, y, weight and flops, and an item of more than one flop stays whole.
proc bisect {items counts axis} {
    if {[llength $counts] == 1} {
        set flops {}
        foreach item $items {
            lappend flops {*}[lindex $item 3]
        }
        return [list $flops]
    }
    set half [expr {[llength $counts] / 2}]
    set target [tcl::mathop::+ {*}[lrange $counts 0 $half-1]]
    set left {}
    set right {}
    set filled 0
    foreach item [lsort -integer -index $axis $items] {
        if {$filled + [lindex $item 2] <= $target} {
            lappend left $item
            incr filled [lindex $item 2]
        } else {
            lappend right $item
        }
    }
    if {$filled != $target} {
        error "scan regions: $filled flops on one side of a cut, not $target"
    }
    return [concat [bisect $left [lrange $counts 0 $half-1] [expr {1 - $axis}]] \
        [bisect $right [lrange $counts $half end] [expr {1 - $axis}]]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A synchronizer's first stage never drives a lockup latch, a step to another branch or the scan
# output. Such a first stage changes places with the nearest earlier flop of its own branch that is no
# first stage, and the chain's head stays in place.
proc keep_synchronizers_inside {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index 1} {$index <= $last} {incr index} {
        set inst [lindex $chain $index]
        set branch [branch_of $inst]
        if {![is_synchronizer_input $inst]} continue
        if {$index < $last && [branch_of [lindex $chain $index+1]] eq $branch} continue
        set other [expr {$index - 1}]
        while {$other >= 1 && [branch_of [lindex $chain $other]] eq $branch
                && [is_synchronizer_input [lindex $chain $other]]} {
            incr other -1
        }
        if {$other < 1 || [branch_of [lindex $chain $other]] ne $branch} {
            error "no flop of its own branch can take the place of [$inst getName]"
        }
        set moved [lindex $chain $other]
        set chain [lreplace $chain $other $other $inst]
        set chain [lreplace $chain $index $index $moved]
    }
    return $chain
}

# CHAIN ORDER
# The scan flops are cut into eight regions of equal count, each region goes to the chain whose scan
# input pad is nearest, and a chain walks its region branch by branch from an RMII flop near that pad.
# A front-end domain stays whole inside one chain, between two clk_core flops, because the functional
# constraints bound only crossings to and from clk_core. Its falling-edge branch takes its bit in the
# same shift cycle as the rising-edge flop before it, so the chains that hold a front-end domain get
# the spare flops first and the chains then agree within one flop both in flops and in shift cycles.
proc order_scan_chains {} {
    global scan_chain_count
    set flops [scan_flops]
    set total [llength $flops]

    set domain_of [dict create]
    set front_end [dict create fe_e {} fe_n {}]
    set branches [dict create]
    foreach inst $flops {
        set domain [clock_domain $inst]
        dict set domain_of $inst $domain
        if {[dict exists $front_end $domain]} {
            dict lappend front_end $domain $inst
        } else {
            dict lappend branches [branch_of $inst] $inst
        }
    }

    # A first stage stays in one region with the nearest flop of its own branch that is no first stage.
    set companions [dict create]
    set companion_of [dict create]
    set items {}
    dict for {branch insts} $branches {
        set first_stages {}
        set others {}
        foreach inst $insts {
            if {[is_synchronizer_input $inst]} {
                lappend first_stages $inst
            } else {
                lappend others $inst
            }
        }
        if {[llength $first_stages] && ![llength $others]} {
            error "branch [$branch getName] holds only first stages of synchronizers"
        }
        set bound [dict create]
        foreach inst $first_stages {
            set nearest [lindex [walk_flops $others [centre $inst]] 0]
            dict lappend bound $nearest $inst
            dict set companion_of $inst $nearest
        }
        foreach inst $others {
            set group [list $inst]
            if {[dict exists $bound $inst]} {
                lappend group {*}[dict get $bound $inst]
                dict set companions $inst 1
            }
            lappend items [list {*}[centre $inst] [llength $group] $group]
        }
    }
    dict for {domain insts} $front_end {
        lappend items [list {*}[centroid $insts] [llength $insts] $insts]
    }

    # Region counts, first even and then with the spares moved to the front-end regions.
    set base [expr {$total / $scan_chain_count}]
    set spare [expr {$total % $scan_chain_count}]
    set counts {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        lappend counts [expr {$base + ($k < $spare)}]
    }
    for {set round 0} {$round < 2} {incr round} {
        set regions [bisect $items $counts 0]
        set front_end_regions {}
        for {set k 0} {$k < $scan_chain_count} {incr k} {
            foreach domain {fe_e fe_n} {
                if {[lindex [dict get $front_end $domain] 0] in [lindex $regions $k]} {
                    lappend front_end_regions $k
                }
            }
        }
        set spare_order [lsort -unique $front_end_regions]
        for {set k 0} {$k < $scan_chain_count} {incr k} {
            if {$k ni $spare_order} {
                lappend spare_order $k
            }
        }
        set counts {}
        for {set k 0} {$k < $scan_chain_count} {incr k} {
            lappend counts [expr {$base + ([lsearch $spare_order $k] < $spare)}]
        }
    }
    set regions [bisect $items $counts 0]
    set check {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        foreach domain {fe_e fe_n} {
            if {[lindex [dict get $front_end $domain] 0] in [lindex $regions $k]} {
                lappend check $k
            }
        }
    }
    if {[lsort -unique $check] ne [lsort -unique $front_end_regions]} {
        error "scan regions: the front-end domains moved when the spare flops were given out"
    }

    # Regions to chains, nearest scan input pad first.
    set pairs {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set pad [centre [[ord::get_db_block] findInst u_pad_rmii[expr {$k / 2}]_txd[expr {$k % 2}]]]
        for {set r 0} {$r < $scan_chain_count} {incr r} {
            lappend pairs [list [distance $pad [centroid [lindex $regions $r]]] $k $r]
        }
    }
    set region_of [dict create]
    set taken {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair d k r
        if {[dict exists $region_of $k] || $r in $taken} continue
        dict set region_of $k $r
        lappend taken $r
    }

    # A chain starts on the RMII flop of its region nearest its input pad. A region without one takes
    # the nearest from a region that has two or more and gives back its own flop nearest to that region.
    set members {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        lappend members [lindex $regions [dict get $region_of $k]]
    }
    set heads {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set pad [centre [[ord::get_db_block] findInst u_pad_rmii[expr {$k / 2}]_txd[expr {$k % 2}]]]
        set best ""
        set best_distance Inf
        set owner -1
        for {set other 0} {$other < $scan_chain_count} {incr other} {
            set candidates {}
            foreach inst [lindex $members $other] {
                if {[dict get $domain_of $inst] eq "rmii" && ![is_synchronizer_input $inst]
                        && ![dict exists $companions $inst] && $inst ni $heads} {
                    lappend candidates $inst
                }
            }
            if {$other != $k && [llength $candidates] < 2} continue
            foreach inst $candidates {
                set d [distance $pad [centre $inst]]
                if {$other != $k} {
                    set d [expr {$d + 1e12}]
                }
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $inst
                    set owner $other
                }
            }
        }
        if {$best eq ""} {
            error "no RMII flop can head scan chain $k"
        }
        if {$owner != $k} {
            set target [centroid [lindex $members $owner]]
            set given ""
            set given_distance Inf
            foreach inst [lindex $members $k] {
                if {[dict get $domain_of $inst] ne "core" || [is_synchronizer_input $inst]
                        || [dict exists $companions $inst]} continue
                set d [distance $target [centre $inst]]
                if {$d < $given_distance} {
                    set given_distance $d
                    set given $inst
                }
            }
            set owner_members [lindex $members $owner]
            set own_members [lindex $members $k]
            set at [lsearch -exact $owner_members $best]
            lset members $owner [lreplace $owner_members $at $at $given]
            set at [lsearch -exact $own_members $given]
            lset members $k [lreplace $own_members $at $at $best]
        }
        lappend heads $best
    }

    # Walks run through tiles of 200 um, and a step to another branch, which may need hold cells in
    # shift mode, counts as 150 um of wire.
    set tile [um 200]
    set branch_step [um 150]
    set chains {}
    for {set k 0} {$k < $scan_chain_count} {incr k} {
        set head [lindex $heads $k]
        set members_left {}
        set inserts {}
        foreach inst [lindex $members $k] {
            if {$inst eq $head} continue
            set domain [dict get $domain_of $inst]
            if {[dict exists $front_end $domain]} {
                if {$domain ni $inserts} {
                    lappend inserts $domain
                }
            } else {
                lappend members_left $inst
            }
        }
        set chain [concat [list $head] [walk_groups [tile_groups $members_left $tile $companion_of] [centre $head] $branch_step]]

        # Each front-end domain goes between the two clk_core flops where it adds the least wire.
        foreach domain $inserts {
            # The falling-edge branch is walked first and whole, so that the chain enters it once.
            set domain_flops [dict get $front_end $domain]
            set falling {}
            set rising {}
            foreach inst $domain_flops {
                if {[is_falling [branch_of $inst]]} {
                    lappend falling $inst
                } else {
                    lappend rising $inst
                }
            }
            set walked {}
            set from [centroid $domain_flops]
            if {[llength $falling]} {
                set walked [walk_groups [list [list falling $falling]] $from $branch_step]
                set from [centre [lindex $walked end]]
            }
            # A first stage walks with the nearest flop of its own branch, as in the core regions.
            set fe_companion_of [dict create]
            foreach inst $rising {
                if {![is_synchronizer_input $inst]} continue
                set nearest ""
                set nearest_distance Inf
                foreach other $rising {
                    if {[is_synchronizer_input $other] || [branch_of $other] ne [branch_of $inst]} continue
                    set d [distance [centre $inst] [centre $other]]
                    if {$d < $nearest_distance} {
                        set nearest_distance $d
                        set nearest $other
                    }
                }
                if {$nearest eq ""} {
                    error "front-end branch of [$inst getName] holds only first stages of synchronizers"
                }
                dict set fe_companion_of $inst $nearest
            }
            lappend walked {*}[walk_groups [tile_groups $rising $tile $fe_companion_of] $from $branch_step]
            set first [centre [lindex $walked 0]]
            set last [centre [lindex $walked end]]
            set best -1
            set best_cost Inf
            for {set index 0} {$index < [llength $chain] - 1} {incr index} {
                set before [lindex $chain $index]
                set after [lindex $chain $index+1]
                if {[dict get $domain_of $before] ne "core" || [dict get $domain_of $after] ne "core"
                        || [is_synchronizer_input $before]} continue
                set cost [expr {[distance [centre $before] $first] + [distance $last [centre $after]]
                    - [distance [centre $before] [centre $after]]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $index
                }
            }
            if {$best < 0} {
                error "no pair of clk_core flops in scan chain $k can take the $domain domain"
            }
            set chain [linsert $chain $best+1 {*}$walked]
        }
        lappend chains [keep_synchronizers_inside $chain]
    }
    return $chains
}

proc stitch_scan_chains {report} {
    global scan_chain_count scan_lockup_master scan_out_master
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set test_mode [pad_net u_pad_test_mode p2c]
    set total [llength [scan_flops]]
    set chains [order_scan_chains]
    set heads {}
    foreach chain $chains {
        lappend heads [lindex $chain 0]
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
        set previous_domain ""
        foreach inst $chain {
            set clock [[$inst findITerm CLK] getNet]
            set domain [clock_domain $inst]
            # A latch goes only where the chain steps between clock domains, whose trees are not balanced
            # against each other in the test modes. Inside a domain every branch hangs in one balanced tree,
            # and the shift-mode hold repair covers the steps between branches: in the run r20 placement
            # this took 1,087 latches and their tie cells out (about 39,000 um2) for 8 more hold cells in
            # shift mode.
            if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_falling && ![is_falling $clock]
                    && $domain ne $previous_domain} {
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
            set previous_domain $domain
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
