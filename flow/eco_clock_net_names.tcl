# the slice's first routed database named each net of the macros' clock
# branch as the buffer that drives it, which stops yosys and the spef reader;
# the flow now names them with a _net suffix, and this renames them in place
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "macro_clock_*" [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] eq [$inst getName]} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
utl::info FLW 910 "eco: $renamed clock nets renamed"
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
