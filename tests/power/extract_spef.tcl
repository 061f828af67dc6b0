read_db $::env(DB)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
