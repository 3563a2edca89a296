set stage $::env(EXTRACT_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
