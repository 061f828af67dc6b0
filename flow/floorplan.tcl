source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs(slow) {
    read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# SYNTHESIS BUFFERS
# Removing them can leave scan_en under the name of its driver's input, so one of its loads is noted
# first and the net takes its name back afterwards.
set scan_en_load ""
foreach iterm [[$block findNet scan_en] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set scan_en_load [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        break
    }
}
remove_buffers
lassign $scan_en_load name pin
set net [[[$block findInst $name] findITerm $pin] getNet]
if {[$net getName] ne "scan_en"} {
    $net rename scan_en
}

# SCAN FLOPS
# Replaced before the power grid exists.
puts "scan flops: [replace_scan_flops]"

# CORE SIZE
# Square core at the target utilization, taken over the core less the keep-out, rounded to the
# nearest multiple of both the site width and the row height (30.24 um). One step moves the
# utilization by about 0.015, so rounding up would leave the core up to 1.5 points below 53%.
set utilization 0.53
set keepout_side 300.0
set grid_step 30.24
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_side [expr {round(sqrt(($cell_area + $macro_area) / $utilization + $keepout_side ** 2) / $grid_step) * $grid_step}]

# DIE SIZE
# The outer 112.5 um hold the seal ring, which ends 36.4 um inside the die edge, and the bond pads
# with their exit metal (flow/gds.py), whose openings must keep 25 um from it. Pads take the next
# 180 um, and the core ring lies at least 40 um inside them. The core origin sits on the same 30.24 um
# grid.
set pad_offset 112.5
set pad_depth 180.0
set ring_margin 40.0
set core_offset [expr {ceil(($pad_offset + $pad_depth + $ring_margin) / $grid_step) * $grid_step}]
set die_side [expr {$core_side + 2 * $core_offset}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]
set file [open $out_dir/floorplan.rpt w]
puts $file [format "standard cells   %10.0f um2" $cell_area]
puts $file [format "SRAMs            %10.0f um2" $macro_area]
puts $file [format "core side        %10.2f um" $core_side]
puts $file [format "die side         %10.2f um" $die_side]
puts $file [format "utilization      %10.3f" [expr {($cell_area + $macro_area) / ($core_side ** 2 - $keepout_side ** 2)}]]
close $file

# ROUTING TRACKS
# Metal1 to Metal5 on the cell grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PADS
source [file join [file dirname [info script]] pads.tcl]

# CLOCK, RESET AND TEST CORNER
# cfg, tap, mbist and clk_rst go to a region at the south-west corner, beside the clock, reset and
# test pads. Synthesis keeps only register names, and names some registers after the nets they drive,
# so the region starts from the registers named in these units and grows by every cell whose loads all
# lie in it and every cell whose data inputs all come from it. Registers named in a port stay out,
# because once synthesis gates their clocks, registers that only cfg reads (timestamps, counters) pass
# the test, and the region grew from 625 to 920 um. It is sized to hold these cells at half its area,
# plus the area of the keep-out, which the global placer charges to every region.
set corner_units {u_core.u_cfg.* u_core.u_tap.* u_core.u_mbist.* u_core.u_clk_rst.*}
set corner_cells [dict create]
foreach inst [$block getInsts] {
    foreach pattern $corner_units {
        if {[string match $pattern [$inst getName]]} {
            dict set corner_cells $inst 1
            break
        }
    }
}

proc joins_corner {inst} {
    global corner_cells
    if {![[$inst getMaster] isCore] || [string match u_core.g_port* [$inst getName]]} {
        return 0
    }
    set loads 0
    set inputs 0
    set fed 1
    set feeds 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                set feeds 0
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                    if {![dict exists $corner_cells [$other getInst]]} {
                        set feeds 0
                    }
                }
            }
        } elseif {$pin ni {CLK RESET_B GATE_N SCE SCD}} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    incr inputs
                    if {![dict exists $corner_cells [$other getInst]]} {
                        set fed 0
                    }
                }
            }
        }
    }
    return [expr {($loads > 0 && $feeds) || ($inputs > 0 && $fed)}]
}
set growing 1
while {$growing} {
    set growing 0
    foreach inst [$block getInsts] {
        if {![dict exists $corner_cells $inst] && [joins_corner $inst]} {
            dict set corner_cells $inst 1
            set growing 1
        }
    }
}
set corner_area 0.0
foreach inst [dict keys $corner_cells] {
    set master [$inst getMaster]
    set corner_area [expr {$corner_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set corner_side [expr {max(300.0, sqrt($corner_area / 0.5 + $keepout_side ** 2))}]

# MACROS
source [file join [file dirname [info script]] macros.tcl]

proc add_region {name box cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
}
add_region corner_units [list $core_x $core_y [expr {$core_x + $corner_side}] [expr {$core_y + $corner_side}]] [dict keys $corner_cells]

# KEEP-OUT
# No cells and no signal wires in the north-east corner; supply straps may cross it.
set keepout [list [expr {$core_offset + $core_side - $keepout_side}] [expr {$core_offset + $core_side - $keepout_side}] \
    [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]
lassign $keepout x0 y0 x1 y1
odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
}

# ROWS
cut_rows -halo_width_x 2.0 -halo_width_y [expr {$row_height}]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# POWER FEED POINTS
# The pads' core supply bars run through every pad by abutment, and the ring's straps reach down onto
# them in the east and west pad rows. The core grid is fed at those vias, which are written for the
# sign-off configuration; make compares them with signoff/power_sources.toml. The bars' own resistance
# between a supply pad and these points is left out.
set file [open $out_dir/power_sources.toml w]
puts $file "# Written by flow/floorplan.tcl: the vias where the core ring's straps meet the pads' supply bars."
puts $file {[power]}
set pad_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD" || [string match PAD_* [[$inst getMaster] getType]]} {
        lappend pad_boxes [$inst getBBox]
    }
}
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach pad $pad_boxes {
                if {$x > [$pad xMin] && $x < [$pad xMax] && $y > [$pad yMin] && $y < [$pad yMax]} {
                    lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                    break
                }
            }
        }
    }
    if {[llength $points] < 8} {
        error "$net_name reaches the pads' supply bars at [llength $points] points"
    }
    puts "$net_name fed at [llength $points] points on the pads' supply bars"
    puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

write_db $out_dir/2_floorplan.odb
