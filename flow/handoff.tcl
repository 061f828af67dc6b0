source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set views $::env(VIEWS)
read_db $out_dir/6_final.odb

# ABSTRACT, NETLIST AND PARASITICS
# Written in a session without timing views. The LEF and netlist come before extraction, which drops
# the router's patches from the database. The abstract blocks every occupied layer over the whole
# block, and scripts/lef_keepout.py opens the keep-out in it afterwards. The kit's extraction rules
# hold a single RC corner, so one SPEF serves the timing models of every corner.
if {![info exists ::env(CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $views/punelo_top_blocked.lef
    write_verilog $views/punelo_top.v

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $views/punelo_top.spef
    exit
}

# TIMING MODEL OF ONE CORNER
# One corner a session, because with several corners loaded the model takes the slow clock-to-output
# delays at every corner and would hide hold misses at the chip level.
set corner $::env(CORNER)
foreach lib $libs($corner) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
# The forwarded clocks are dropped as SDC clocks, or the model relates each forwarded-clock pin to
# itself. Their arcs then start at the front-end clock inputs, like those of the transmit pins.
delete_generated_clock [get_clocks {fe_e_fwd fe_n_fwd}]
set_propagated_clock [all_clocks]
read_spef $views/punelo_top.spef
report_parasitic_annotation
write_timing_model -library_name punelo_top_$corner $views/punelo_top_$corner.lib
