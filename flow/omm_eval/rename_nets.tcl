# a net that carries the name of an instance makes the written netlist
# unreadable: yosys stops on it ("Cannot add cell ... because a signal with
# the same name was already created"), and every check that reads the
# netlist with it. The scan enable's tree (flow/lib/scan.tcl) and the slices'
# clock buffers (flow/omm_eval/clock.tcl) name a buffer and its output net
# alike; each such net takes the suffix _net here, on the final database,
# which changes no shape (top 36)
read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "rename: ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "rename: [$net getName] still names an instance"
  }
}
utl::info FLW 920 "rename: $renamed nets that named an instance renamed"
write_db $::env(RENAME_DB)
