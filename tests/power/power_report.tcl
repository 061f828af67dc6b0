source [file join [file dirname [info script]] .. .. flow setup.tcl]
set_thread_count $threads

# DESIGN
if {$::env(PARASITICS) eq "estimate"} {
    read_db $::env(DB)
} else {
    read_lef $tech_lef
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
foreach lib $libs(typ) {
    read_liberty $lib
}
read_sdc constraints/func.sdc

# PARASITICS
# Clocks are propagated so that register clock pins see the slews of the tree. The estimate also
# needs it, since it leaves the nets of ideal clocks without wires.
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "estimate"} {
    source [file join [file dirname [info script]] .. .. flow rc.tcl]
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}
report_parasitic_annotation > $::env(REPORT_DIR)/parasitics.rpt

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $::env(REPORT_DIR)/annotation.rpt

# POWER
# Macro and pad power are summed over the SRAM and pad instances, so that the standard-cell figure
# does not hang on how the tool sorts cells into its groups.
report_power -digits 6 > $::env(REPORT_DIR)/power.rpt
report_power -digits 6 -format json > $::env(REPORT_DIR)/power.json
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
report_power -digits 6 -format json -instances $macros > $::env(REPORT_DIR)/power_macros.json
report_power -digits 6 -format json -instances $pads > $::env(REPORT_DIR)/power_pads.json

puts "cells [llength [get_cells *]] macros [llength $macros] pads [llength $pads]"
