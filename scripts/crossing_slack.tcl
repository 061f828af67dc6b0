# Slack of the handshake-qualified crossings into clk_core at the slow corner, with the sign-off run's
# extracted parasitics. A report; it fails when a group has no path or a negative slack:
#   env DB=build/punelo/6_final.odb SPEF=<sign-off slow SPEF> openroad -no_splash -exit scripts/crossing_slack.tcl
set ::env(OUT_DIR) [file dirname $::env(DB)]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
foreach lib $libs(slow) {
    read_liberty $lib
}
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# HANDSHAKE-QUALIFIED CROSSINGS INTO CLK_CORE
# Name, start cells and the bound that constraints/func.sdc gives them.
set crossings {
    "transmit stamp"           {*u_timestamp.fe_stamp*}                                          15.833
    "sample FIFO words"        {*u_rx_sample_fifo.u_fifo.entries*}                               24.167
    "resync index"             {*u_rx_sample_fifo.resync_index*}                                 24.167
}

set status 0
foreach {name pattern bound} $crossings {
    set cells [get_cells -hierarchical $pattern]
    set paths {}
    if {[llength $cells] > 0} {
        set paths [find_timing_paths -from $cells -to [get_clocks clk_core] -path_delay max -sort_by_slack]
    }
    if {[llength $paths] == 0} {
        puts "$name: no path from $pattern into clk_core"
        set status 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%-20s bound %7.3f ns  slack %7.3f ns  %d start cells  worst end %s" $name $bound $slack [llength $cells] $end]
    if {$slack < 0.0} {
        set status 1
    }
}
exit $status
