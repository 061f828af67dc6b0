source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Worst output hold and setup slack of each port's transmit pads against its forwarded clock, with one
# corner loaded, since with two the generated clocks mix the corners' latencies.
read_db $::env(DB_IN)
foreach lib $libs($::env(CORNER)) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source [file join [file dirname [info script]] rc.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach port {0 1 2 3} {
    set outputs [get_ports fe${port}_txd*]
    foreach {check delay_type} {hold min setup max} {
        set paths [find_timing_paths -path_delay $delay_type -to $outputs -group_path_count 100 -endpoint_path_count 4]
        if {[llength $paths] == 0} {
            error "no $check path to fe${port}_txd"
        }
        set worst 1e9
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts [format "txd fe%d %s %.4f" $port $check $worst]
    }
}
