read_db $::env(SDIGW_EXTRACT_DB)

# The kit's cut resistances, which the technology LEF leaves out, in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SDIGW_EXTRACT_RULES)
write_spef $::env(SDIGW_EXTRACT_SPEF)
