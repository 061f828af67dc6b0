source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
set_thread_count $threads

# TEST-MODE HOLD
# In the test modes clk_core reaches every domain through the test clock muxes, so paths between
# domains that the functional trees leave unbalanced need hold repair of their own, one mode a session.
set mode $::env(MODE)
read_db $::env(DB_IN)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_sdc constraints/$mode.sdc
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
legalize
check_placement -verbose
global_connect
write_db $::env(DB_OUT)
