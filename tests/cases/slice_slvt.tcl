# bad input for the threshold check: every logic cell of the slice swapped to
# its SLVT twin
read_db $::env(CASE_FROM)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL twin]} continue
  set replacement [$db findMaster $twin]
  if {$replacement ne "NULL" && [$inst swapMaster $replacement]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(CASE_DB)
