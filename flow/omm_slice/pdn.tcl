# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# the m6 straps are the slice's supply pins, which the top's grid lands on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# the fakerams' supply runs on m4 across the macro, so the m5 straps over it
# take it directly. Above the macros the halo stops one row short of the
# rows' halo, since pdngen gives the rail on the halo's edge no vias, and the
# tag macro's upper edge rail fed its row over 26 um of bare m2. The rail
# below the tag macro has the same gap but keeps it: its four via stacks
# tipped global routing at the tag's corner into overflow
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo [list $halo_x $halo_y $halo_x [expr {$halo_y - $row_height}]]
add_pdn_connect -grid rams -layers {M4 M5}
