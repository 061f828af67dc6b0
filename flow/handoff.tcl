source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# HAND-OFF VIEWS
# One session a corner, because with several corners loaded a timing model takes the slow clock-to-output
# delays at every corner and hides hold misses at the chip integration level.
set corner $::env(CORNER)
set views $::env(VIEWS)
read_db $out_dir/6_final.odb
foreach lib $libs($corner) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/punelo_top_$corner.spef
read_spef $views/punelo_top_$corner.spef
write_timing_model -library_name punelo_top_$corner $views/punelo_top_$corner.lib

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/punelo_top.lef
    write_verilog $views/punelo_top.v
}
