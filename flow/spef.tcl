source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# PARASITICS OF THE ROUTED DATABASE
# Extraction drops the router's patches from the database, so it runs in a session of its own and
# only the SPEF is kept.
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)

# CORNER COPIES
# The kit's rules give nominal capacitance. The slow corner takes 12% more and the fast corner 12%
# less, which is what sign-off applies, so the copies differ only in their capacitance unit.
set base [file rootname $::env(SPEF)]
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(SPEF) > ${base}_$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" ${base}_$corner.spef}]} {
        error "no capacitance unit to scale in $::env(SPEF)"
    }
}
