source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] eco.tcl]
set_thread_count $threads

read_db $out_dir/4_hold.odb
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
set_propagated_clock [all_clocks]
set started [clock seconds]
proc step_done {name} {
    puts "step $name done at [expr {[clock seconds] - $::started}] s"
}

# CLOCK NET RULES
# The tree builder gives about 500 upper clock nets a double-spacing rule. In congested cells the
# global router drops such a rule one net at a time and restarts its rip-up rounds for each, which
# took hours here, so the rules are dropped before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# GLOBAL ROUTING
# The global router blocks a layer that lies between a macro's obstruction and the top of the routing
# range, so with Metal5 on top the SRAMs had no capacity at all and nets crossed them as overflow.
# TopMetal1 is added to the range with every track taken away, which leaves Metal5 open over the
# SRAMs. No signal is routed on TopMetal1. Metal2 carries most pin access, so it keeps the largest
# share of its tracks in reserve (global_route_settings in eco.tcl).
global_route_settings
# Global routing writes its result even with overflow left, so that the congestion report can be read;
# detailed routing is judged by its own violation count.
global_route -congestion_report_file $out_dir/5_congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
step_done global_route

# ANTENNAS
# The corner region has kept cfg, tap, mbist and clk_rst together through placement. It goes before
# antenna repair, because the legalizer keeps cells of no group out of it, and diodes for the pins deep
# inside it then found no site within reach (DPL-0036).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
step_done remove_region

# WIRE ESTIMATES ON GLOBAL ROUTES
# Against extraction of run r10 the placement values read the delay of the worst 20 paths 14% short
# on average, and the capacitance of nets over 200 fF 30% short, where the detailed routes detour.
# Layer capacitance is raised by 30% at the slow corner and vias take the kit's 20 ohm a cut, which
# brought those paths within 3% on average and 14% at most. Hold paths run through short nets, which
# the global routes overstate, so the fast corner takes 0.88 of the placement values, as extraction
# does from nominal.
foreach {corner scale} {slow 1.3 fast 0.88} {
    set_layer_rc -corner $corner -layer Metal2 -resistance 2.53519e-03 -capacitance [expr {1.69121e-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal3 -resistance 1.54329e-03 -capacitance [expr {1.82832e-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal4 -resistance 6.31424e-04 -capacitance [expr {1.66454e-04 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 6.84051e-04 -capacitance [expr {8.57431e-05 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0e-02
    }
}

# REPAIR ON ROUTED LENGTHS
# Routes around the SRAMs and the keep-out run far beyond the placement estimate: a net of 268 um
# spread read 0.22 pF, and the worst slew after routing was 5 ns. Slew, capacitance and setup are
# repaired again on the global routes, and the nets that the repair touched are routed again. Nets
# over 200 fF still read 9% less than extracted with the estimate above, so slew and capacitance keep
# a tenth in reserve. The worst paths read up to 0.5 ns of slack apart, most of it in their clock
# paths, and setup keeps 0.3 ns.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {2000 600}
global_route -end_incremental -congestion_report_file $out_dir/5_congestion_repair.rpt
step_done repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_gate_cloning
# Setup repair on the global routes undid hold that the clock-tree stage had met, and nothing repaired
# it again (run r09: -0.153 ns at fast on 94 endpoints, cfg reset_bits to soft_rmii).
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
detailed_placement -max_displacement {2000 600}
global_route -end_incremental -congestion_report_file $out_dir/5_congestion_repair.rpt
step_done repair_timing

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
step_done repair_antennas

estimate_parasitics -global_routing
set file [open $out_dir/5_global_route.rpt w]
puts $file [format "func slow setup wns %8.3f ns  tns %10.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "func fast hold   wns %8.3f ns  tns %10.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file

# FILLERS
# Filler cells only: the decap cells break the Metal1 spacing rule M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $out_dir/5_1_global_route.odb
step_done fillers
