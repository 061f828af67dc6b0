source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

read_db $out_dir/2_floorplan.odb
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc $::env(SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $dont_use
# The forwarded-clock outputs take the front-end clock as data. Before the trees are built that clock
# reaches them over its unbuffered root net, so repair here would chase misses that the tree removes.
set_false_path -to [get_ports {fe*_txd[*]}]
set started [clock seconds]
proc step_done {name} {
    puts "step $name done at [expr {[clock seconds] - $::started}] s"
}

# GLOBAL PLACEMENT
set placement_density 0.62
global_placement -density $placement_density -pad_left 1 -pad_right 1
step_done global_placement

# PIN CHANNEL FLOPS
# The flops wired straight to one SRAM's pins (address, control, data in and A_DOUT) move into the pin
# channel in front of it, level with their pin; legalization then packs them there. Tie nets and the
# BIST lines that all SRAMs share are left out. A flop starts 10 um inside the macro's ends, because
# legalization shifted one at the end of a full channel past the end in run r11.
proc move_channel_flops {} {
    set block [ord::get_db_block]
    set moved {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        set channel_y [expr {[$sram getOrient] eq "MX" ? [$box yMax] + [um 20] : [$box yMin] - [um 20]}]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [string match *CLK [[$iterm getMTerm] getName]]} continue
            set shared 0
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
                    set shared 1
                }
                if {[$master isBlock] && [$other getInst] ne $sram} {
                    set shared 1
                }
            }
            if {$shared} continue
            lassign [$iterm getAvgXY] found pin_x
            foreach other [$net getITerms] {
                set flop [$other getInst]
                if {[[$other getMTerm] getName] ni {D Q} || ![string match sg13g2_*df* [[$flop getMaster] getName]]
                        || [$flop getPlacementStatus] eq "LOCKED"} continue
                set width [[$flop getMaster] getWidth]
                $flop setLocation [expr {max([$box xMin] + [um 10], min($pin_x, [$box xMax] - $width - [um 10]))}] $channel_y
                lappend moved $flop
            }
        }
    }
    return $moved
}
set channel_flops [move_channel_flops]
step_done channel_flops

# SCAN CHAINS
# Stitched by location once the cells have their places.
lassign [stitch_scan_chains $out_dir/scan_chains.rpt] flops latches gates
puts "scan chains: $flops flops, $latches lockup latches, $gates inferred clock gates on scan_en"
global_connect
step_done scan_stitching

# LEGAL PLACEMENT
source [file join [file dirname [info script]] legalize.tcl]
legalize
step_done legalization

# The channel flops stay where the first legalization put them, because later repair and
# legalization rounds would otherwise push some out of the crowded channels.
foreach flop [lsort -unique $channel_flops] {
    $flop setPlacementStatus LOCKED
}

# ELECTRICAL REPAIR
# Repair starts from legal places, so that the long wires of cells moved off the SRAMs are seen. The
# fanout limit of 8 makes deep buffer trees on resets, enables and mux selects, and a tree of the
# smallest buffers costs up to 1 ns a level on the long nets, so those trees start at the x2 buffer,
# which repair sizes up where the slew needs it. Started at the x4 buffer, the trees took 94,100 um2
# at the hold stage; from the x2 buffer 59,200 um2, with equal setup slack (run r20 placement).
# scan_en and the test-mode selects are constant under every mode's case analysis, which hides them
# from repair_design, so the case analysis is lifted while it runs. The lockup latches' tie-high net
# gets one tie cell per load.
estimate_parasitics -placement

# SCAN ENABLE TREE
# scan_en is held in every mode and changes only between shift and capture, with a 50 ns cycle to
# spare, so its delay does not count and its fanout tree may use the smallest buffers. In run r10 that
# tree took 3,080 x4 buffers (44,700 um2). Every other net is held while it is built.
set_dont_touch [get_nets *]
unset_dont_touch [get_nets scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
unset_dont_touch [get_nets *]
step_done scan_enable_tree
set_dont_use {sg13g2_buf_1}

# CLOCK ROOTS
# The front-end clocks also drive the select pins of the DDR output muxes, so repair took their nets
# for data nets and buffered them in chains of 70 loads a buffer. The tree builder then skipped them, and
# the front-end flops saw the clock up to 7 ns late. The nets from the clock pads and the test clock
# muxes are kept for the tree builder.
set clock_roots [get_nets -of_objects [get_pins {u_pad_clk_core/p2c u_pad_rmii_ref_clk/p2c u_pad_fe_e_clk_i/p2c
    u_pad_fe_n_clk_i/p2c u_pad_tck/p2c u_core.u_clk_rst.u_mux_*.u_mux/X}]]
set_dont_touch $clock_roots

unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
step_done repair_design

# Repair splits the BIST lines that all SRAMs share, and a flop on such a line (read_pending in run
# r10) can then be wired straight to one SRAM's pin. Those flops go into that SRAM's channel as well.
set late_flops [move_channel_flops]
puts "channel flops after repair: [llength $late_flops] [lmap flop $late_flops {$flop getName}]"
if {[llength $late_flops]} {
    legalize
    foreach flop $late_flops {
        $flop setPlacementStatus LOCKED
    }
    estimate_parasitics -placement
}

# SETUP REPAIR
# Legalizing the repaired cells costs up to half a nanosecond on the worst paths, so the first round
# keeps a margin and a second round follows on legal places. Gate cloning is off in every repair,
# because it cloned test clock muxes and left a clock-gate clone with its clock pin open.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning
unset_dont_use {sg13g2_buf_1}
step_done repair_timing
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_gate_cloning
legalize
check_placement -verbose
unset_dont_touch $clock_roots
global_connect
step_done detailed_placement

write_db $out_dir/3_place.odb
