# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slices
# the slice's view obstructs M1 to M5 only (flow/abstract.tcl), so without an
# obstruction of the top's own the generator ran the band's M6 straps across
# every slice, over the slice's own M6 wires and off its M6 supply
# pins (top 36); an M6 obstruction over each slice keeps the grid's M6 in the
# band and the channels, and the router honours the same obstructions
# (flow/omm_eval/route.tcl)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "omm_slice"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr slices
}
if {$slices != 8} {
  error "pdn: $slices slices found, not 8"
}

# standard cell grid
# rails and m5 and m6 straps serve the band; m7 straps cross the slices to take
# their m6 supply pins up, and m8 and m9 run over the whole die and take the
# supply from the grid above at the m9 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the m5 straps end at the last m6 strap of their net unless extended, which
# left the band's lowest rail (VDD at y = 125.55 um) and its highest with no
# via along the whole band: the buffer at slice 4's clock pin, in that row,
# dropped 18.8% (top 36's sign-off)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# sign-off's drop analysis takes a slice's current in at the middle of its m6
# pins, which left 8 mV of top 38's 19.6 mV on the pins' 4 to 7 um to the
# nearest m7 strap. The m7 pitch is therefore a twelfth of the slice columns'
# pitch, with a pair centred on each column's middle line
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.458 -offset 4.596
# m8 carries no signal and spreads each slice's current sideways to the m9
# straps, so its straps come at a quarter of the m9 straps' pitch, since 2.0 um
# is m8's widest strap. At 10.8 um top 38 dropped 2.80% on VDD at u_slice_1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays from m6 to m7 and from m8 to m9 break the deck's cut
# spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# m7 pairs on the slices' middle lines
set pair_centre [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) + 4.596 + 0.384}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "omm_slice"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set steps [expr {($middle - $pair_centre) / 10.458}]
  if {abs($steps - round($steps)) * 10.458 > 0.05} {
    error "pdn: no m7 pair on the middle line of [$inst getName] at x = $middle um"
  }
}

# slices
# the grid keeps 0.54 um from a slice's south and north edges, half
# the rows' halo, so that the extended m5 straps cover the band's
# edge rails, whose centre lines lie on the rows' halo
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells omm_slice \
  -halo [list $::env(MACRO_ROWS_HALO_X) $halo_y $::env(MACRO_ROWS_HALO_X) $halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
