set ::env(OUT_DIR) [file dirname $::env(DB)]
source [file join [file dirname [info script]] .. flow setup.tcl]

# Clock insertion delay and skew per clock on the final database, at the slow corner with extracted
# parasitics. A clock passes when every register it reaches sees a built tree (a propagated latency
# above 100 ps) and its registers' arrivals spread over at most a tenth of its period.
read_db $::env(DB)
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extraction alone annotates nothing for timing, so the arrivals would be those of bare pins. The
# parasitics go through a SPEF, with the slow corner's capacitance 12% over the kit's nominal rules,
# as sign-off applies them, and every driver on a clock net must then be annotated. A pad's output
# to its bond pad has no wire in the database and is left out.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
close [file tempfile nominal check_clocks.spef]
write_spef $nominal
set slow [file rootname $nominal]_slow.spef
exec sed -e "1,40s/^\\*C_UNIT 1 PF/*C_UNIT 1.12 PF/" $nominal > $slow
if {[catch {exec grep -m1 -c "^\\*C_UNIT 1.12 PF" $slow}]} {
    puts "CHECK FAIL: no capacitance unit to scale in $nominal"
    exit 1
}
read_spef $slow
file delete $nominal $slow
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "CHECK FAIL: no parasitic annotation report"
    exit 1
}
set clock_drivers 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isPad]} continue
    if {[llength [get_property $pin clocks]] > 0} {
        puts "CHECK FAIL: clock driver $name has no parasitics"
        incr clock_drivers
    }
}
puts "CHECK parasitics: $unannotated drivers unannotated, $clock_drivers of them on clock nets"
if {$clock_drivers} {
    exit 1
}

set faults 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    # A register on an inverted branch takes the clock's rising edge as a falling one at its pin, so
    # each register counts with the earlier of its pin's two arrivals: the tree's own latency.
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            puts "CHECK FAIL: no clock arrival at [get_full_name $pin]"
            incr faults
            continue
        }
        lappend arrivals [expr {min($rise, $fall)}]
    }
    if {[llength $arrivals] == 0 && [string match *_fwd $name]} {
        puts [format "CHECK clock %-10s forwarded on its output port, no registers" $name]
        continue
    }
    if {[llength $arrivals] == 0} {
        puts "CHECK FAIL: clock $name reaches no register"
        incr faults
        continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    puts [format "CHECK clock %-10s registers %6d  insertion mean %6.3f ns  min %6.3f  max %6.3f  skew %6.3f ns (limit %6.3f)" \
        $name [llength $arrivals] $mean $low $high $skew [expr {$period / 10.0}]]
    if {$low < 0.1} {
        puts "CHECK FAIL: clock $name has registers without a built tree (latency $low ns)"
        incr faults
    }
    if {$skew > $period / 10.0} {
        puts "CHECK FAIL: clock $name skew $skew ns is over a tenth of its period"
        incr faults
    }
}
if {$faults} {
    puts "CLOCK CHECK FAILED: $faults faults"
    exit 1
}
puts "CLOCK CHECK PASSED"
