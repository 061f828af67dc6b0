# SRAM PLACEMENT
# Ports 0 and 1 stack in a column on the west edge, ports 2 and 3 form a 2x2 block on the south edge.
# Each port's two SRAMs face each other across a pin channel: the lower one is mirrored (MX) so that
# its pins, all on one long edge, point up, and the upper one stays R0 with its pins down.
set site_width 0.48
set row_height 3.78
# Each channel carries the nets of about 380 SRAM pins, which can leave it only at its two ends on the
# horizontal layers, since Metal1 to Metal4 are blocked over the SRAMs. The channels, the gaps between
# pairs and the strip west of the column are sized for those nets (runs/r04).
set channel_rows 30
set stack_gap_rows 24
set column_gap 120.0
set edge_gap 60.48

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {g_port\\?\[(\d)\\?\]} [$inst getName] -> port]} {
        error "SRAM [$inst getName] belongs to no port"
    }
    dict lappend srams $port $inst
}
foreach port {0 1 2 3} {
    if {![dict exists $srams $port] || [llength [dict get $srams $port]] != 2} {
        error "port $port has no pair of SRAMs"
    }
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set sram_height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set channel [expr {$channel_rows * $row_height}]
set pair_height [expr {2 * $sram_height + $channel}]

proc place_pair {insts x y} {
    global sram_height channel
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] lower upper
    $lower setOrient MX
    $lower setLocation [um $x] [um $y]
    $upper setOrient R0
    $upper setLocation [um $x] [um [expr {$y + $sram_height + $channel}]]
    foreach inst [list $lower $upper] {
        $inst setPlacementStatus FIRM
    }
}

set core_x $core_offset
set core_y $core_offset
# Every net of the clock, reset and test corner leaves it past the SRAM blocks, so they stand a street
# away from its region rather than against it. With 151.2 um the streets still overflowed where they
# meet, north-east of the region, once the clock trees were in.
set corner_gap 241.92
set west_y [expr {$core_y + [snap [expr {$corner_side + $corner_gap}] $row_height]}]
set south_x [expr {$core_x + [snap [expr {$corner_side + $corner_gap}] $site_width]}]
foreach {port x y} [list \
        0 [expr {$core_x + $edge_gap}] $west_y \
        1 [expr {$core_x + $edge_gap}] [expr {$west_y + $pair_height + $stack_gap_rows * $row_height}] \
        2 $south_x $core_y \
        3 [expr {$south_x + [snap [expr {$sram_width + $column_gap}] $site_width]}] $core_y] {
    place_pair [dict get $srams $port] $x $y
}

# Every SRAM must lie in the core.
set core_box [[ord::get_db_block] getCoreArea]
foreach inst [dict values $srams] {
    foreach sram $inst {
        set box [$sram getBBox]
        if {[$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
            error "[$sram getName] ends outside the core; the corner region is [format %.1f $corner_side] um"
        }
    }
}

# METAL4 OVER THE SRAMS
# Signals cross the SRAMs on Metal5 between the grid's stripes. The SRAM's obstructions leave its
# supply bars open on Metal4 for the grid's vias, and those bars run out to the edges, so a signal
# that drops to Metal4 inside the SRAM or at its edge lands on a supply pin (two shorts to VDD at the
# top edge of port 1's receive SRAM in run r10). Signals are kept off Metal4 over every SRAM and 1 um
# around it. The SRAM's signal pins are on Metal2 and need none of it.
set tech_metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [concat {*}[dict values $srams]] {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $tech_metal4 [expr {[$box xMin] - [um 1.0]}] \
        [expr {[$box yMin] - [um 1.0]}] [expr {[$box xMax] + [um 1.0]}] [expr {[$box yMax] + [um 1.0]}]
}
