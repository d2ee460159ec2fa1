read_db $::env(SDIGW_EXTRACT_DB)

# The kit's extraction rules have one process corner, so both timing corners of the ECO read the
# same parasitics, as the final report does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SDIGW_EXTRACT_SPEF)
