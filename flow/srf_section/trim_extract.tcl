# Extraction in a session of its own: the extractor reorders the wires of the database that it reads,
# and detailed routing in the same session then found hundreds of nets broken and crashed.
read_db $::env(TRIM_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TRIM_SPEF)
