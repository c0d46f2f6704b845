read_db $::env(RESULTS_DIR)/6_final.odb

define_process_corner -ext_model_index $::env(UXQ_RCX_MODEL) X
extract_parasitics -ext_model_file $::env(UXQ_RCX_RULES)
write_spef $::env(UXQ_HANDOFF_SPEF)
