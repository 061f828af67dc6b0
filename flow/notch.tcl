source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# SAME-NET NOTCHES
# The router judges space between shapes of different nets only. Where a jog meets a via whose pad is
# a few nanometres wider than the wire, the corners of one net's metal can come closer than the kit's
# space across the wire (run r27b: 0.2099 um on Metal2 below a Via2 pad, M2.b at sign-off). This
# stage runs after the last routing, so it sees the notches of every routing stage. Each notch gets a
# patch of the net's own metal from flow/notch.py, the patch is added to the net's wire at one of its
# points, and the router's check must stay clean around every patch.
read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set flow_dir [file dirname [info script]]
set report [open $out_dir/5_6_notch.rpt w]

write_def $out_dir/5_6_notch_in.def
exec klayout -zz -r $flow_dir/notch.py -rd def_file=$out_dir/5_6_notch_in.def -rd report_file=$out_dir/5_6_notch_in.rpt \
    -rd patch_file=$out_dir/5_6_notch.patches > $out_dir/5_6_notch_in.log 2>@1
puts $report [exec tail -n 1 $out_dir/5_6_notch_in.log]

# PATCHES
# A patch is anchored at a point of the net's wire on the patch's layer inside the patch, as the
# router anchors its own.
proc wire_points {net layer} {
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            if {[[$decoder getLayer] getName] eq [$layer getName]} {
                lappend points [lrange [$decoder getPoint] 0 1]
            }
        }
    }
    return $points
}

set patched {}
set file [open $out_dir/5_6_notch.patches]
while {[gets $file line] >= 0} {
    lassign $line name layer_name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "patch on $name: no such routed net"
    }
    set layer [$tech findLayer $layer_name]
    set anchor {}
    foreach point [wire_points $net $layer] {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set anchor $point
            break
        }
    }
    if {$anchor eq {}} {
        error "patch on $name $layer_name ($x0 $y0 $x1 $y1): no point of the wire inside it"
    }
    lassign $anchor x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    lappend patched [list $x0 $y0 $x1 $y1]
    puts $report "    [$net getName] $layer_name patch ($x0 $y0) - ($x1 $y1) at ($x $y)"
}
close $file

# CHECKS AROUND THE PATCHES
write_def $out_dir/5_6_notch_out.def
if {[catch {exec klayout -zz -r $flow_dir/notch.py -rd def_file=$out_dir/5_6_notch_out.def \
        -rd report_file=$out_dir/5_6_notch_out.rpt > $out_dir/5_6_notch_out.log 2>@1}]} {
    error "notches left after the patches: [exec tail -n 1 $out_dir/5_6_notch_out.log]"
}
puts $report "after the patches: [exec tail -n 1 $out_dir/5_6_notch_out.log]"
set markers 0
foreach box $patched {
    lassign $box x0 y0 x1 y1
    set margin 2000
    drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
        -output_file $out_dir/5_6_notch_drc.rpt
    incr markers [llength [lsearch -all [split [exec cat $out_dir/5_6_notch_drc.rpt] \n] "violation type*"]]
}
puts $report "router's check around [llength $patched] patches: $markers markers"
close $report
if {$markers > 0} {
    error "$markers markers of the router's check around the patches"
}
write_db $out_dir/5_6_notch.odb
