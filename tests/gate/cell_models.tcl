set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set output $::env(CELL_MODELS)

# LIBERTY MODELS
# The clock gate sg13g2_slgcp_1 has no function in the Liberty, so read_liberty drops it and
# sg13g2_slgcp_1.v stands in.
yosys read_liberty -ignore_miss_func $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -ignore_miss_func $libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
yosys write_verilog -noattr $output

# PAD RING FILLERS
# Corner and filler pads have no Liberty view.
set file [open $output a]
foreach cell {Corner Filler200 Filler400 Filler1000 Filler2000 Filler4000 Filler10000} {
    puts $file "module sg13g2_$cell ();\nendmodule\n"
}
close $file
