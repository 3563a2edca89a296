# output drivers
# an output register gives its Q through an inverter on QN, and the placer
# puts that inverter beside the port buffer at the pin, so the register's
# SDFHx1 drives a wire of up to 100 um on its own. the inverter is moved
# beside its register and sized up, so that it drives the wire
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set strong [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set port_driver [net_driver [$bterm getNet]]
  if {$port_driver eq "" || ![string match BUF* [[[$port_driver getInst] getMaster] getName]]} continue

  set wire [[[$port_driver getInst] findITerm A] getNet]
  set inverter_pin [net_driver $wire]
  if {$inverter_pin eq "" || [llength [$wire getITerms]] != 2 || [llength [$wire getBTerms]] != 0} continue
  set inverter [$inverter_pin getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} continue

  set register_pin [net_driver [[$inverter findITerm A] getNet]]
  if {$register_pin eq "" || ![string match SDFH* [[[$register_pin getInst] getMaster] getName]]} continue

  lassign [[$register_pin getInst] getLocation] x y
  $inverter swapMaster $strong
  $inverter setLocation $x $y
  incr moved
}
utl::info FLW 911 "ports: $moved output inverters moved beside their registers"
