# extraction drops the router's patches from the database, so it has a
# session of its own
set stage $::env(ECO_STAGE)
read_db $::env(ECO_DIR)/$stage.odb
# via resistance as sign-off's extraction takes it: the platform's setRC.tcl,
# in ohms a cut (the database has none)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/$stage.spef
