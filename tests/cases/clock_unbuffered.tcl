# bad input for the clock check: the register behind the busy output taken off
# the tree and hung on the clock port's own net
read_db $::env(CASE_FROM)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

set inst [driver [[$block findBTerm busy] getNet]]
while {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
  set inst [driver [[$inst findITerm A] getNet]]
}
set clock_pin [$inst findITerm CLK]
if {$clock_pin eq "NULL"} {
  error "[$inst getName] is no register"
}
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "[$inst getName] moved to the clock port's net"

write_db $::env(CASE_DB)
