source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Arrivals of the clk_core registers on the routed wires at the slow corner, read as the clock check
# reads them, and the balance buffers that the clock spread stage takes out. The parasitics come from
# the stage's SPEF of the slow corner, and every driver on a clock net must be annotated, pads' outputs
# to their bond pads excepted.
read_db $::env(DB_IN)
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isPad]} continue
    if {[llength [get_property $pin clocks]] > 0} {
        error "clock driver $name has no parasitics in $::env(SPEF)"
    }
}
set plan [open $::env(PLAN) w]
set clock clk_core
set limit [expr {[get_property [get_clocks $clock] period] / 10.0}]
set target [expr {$limit - 0.04}]

# Arrival of each register's clock pin, the earlier of its two edges as in the clock check.
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set arrivals [$inst getName]/[get_property $pin lib_pin_name] [expr {min($rise, $fall)}]
    }
    if {[dict size $arrivals] == 0} {
        error "clock $clock reaches no register"
    }
    return $arrivals
}
proc spread {arrivals} {
    set values [dict values $arrivals]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc db_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_*lgcp_* $master]}]
}

# Register pins below a net, through buffers, inverters and clock gates.
proc registers_below {net arrivals} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [db_pin_name $iterm]
        if {[dict exists $arrivals $name]} {
            lappend pins $name
        } elseif {[is_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
            set below [output_net $inst]
            if {$below ne "NULL"} {
                lappend pins {*}[registers_below $below $arrivals]
            }
        }
    }
    return $pins
}

# The flow's balance buffers on the clock path of a register pin, nearest the register first.
proc balance_buffers_above {pin_name} {
    set block [ord::get_db_block]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    set found {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_tree_cell $inst]} break
        if {[string match *balance* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
            lappend found $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    return $found
}

set arrivals [register_arrivals $clock]
lassign [spread $arrivals] low high
puts $plan [format "spread %d %.3f %.3f %.3f %.3f %.3f" [dict size $arrivals] $low $high [expr {$high - $low}] $limit $target]
if {![info exists ::env(PLAN_ONLY_SPREAD)]} {
    # BALANCE BUFFERS TAKEN OUT
    # The latest register is taken first. Of the balance buffers above it, the nearest one whose
    # registers would all stay at or after the earliest is taken out, and its delay, read from its pins,
    # is taken off those registers' arrivals before the next register is looked at.
    set estimate $arrivals
    while {$high - $low > $target} {
        set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $estimate] 0]
        set taken ""
        foreach inst [balance_buffers_above $latest] {
            if {[info exists gone([$inst getName])]} continue
            set output [output_net $inst]
            set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            set below [registers_below $output $estimate]
            set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $estimate $pin}]]
            if {$earliest - $delay < $low} continue
            set taken $inst
            break
        }
        if {$taken eq ""} {
            puts $plan [format "stuck %s %.3f" [list $latest] [dict get $estimate $latest]]
            break
        }

        puts $plan [format "take %s %.3f %d %s %.3f" [$taken getName] $delay [llength $below] [list $latest] [dict get $estimate $latest]]
        set gone([$taken getName]) 1
        foreach pin $below {
            dict set estimate $pin [expr {[dict get $estimate $pin] - $delay}]
        }
        lassign [spread $estimate] low high
    }

    # EARLY REGISTERS DELAYED
    # Where taking buffers out stops short, the early end is raised. Registers before the window that
    # ends at the latest register get buf_8 stages of their own on their leaf net, one for each 0.1 ns
    # they lie early (the balance buffers read 0.096 to 0.124 ns here), so that the rest of the net
    # keeps its timing.
    set start [expr {$high - $target}]
    set step 0.1
    set groups {}
    dict for {pin arrival} $estimate {
        if {$arrival >= $start} continue
        set split [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        set count [expr {int(ceil(($start - $arrival) / $step))}]
        dict lappend groups [list [$net getName] $count] $pin
    }
    dict for {key pins} $groups {
        lassign $key net_name count
        puts $plan [list delay $count $net_name $pins]
        foreach pin $pins {
            dict set estimate $pin [expr {[dict get $estimate $pin] + $count * $step}]
        }
    }
    lassign [spread $estimate] low high
    puts $plan [format "estimate %.3f %.3f %.3f" $low $high [expr {$high - $low}]]
}
close $plan
