source $::env(FLOW_DIR)/lib/scan.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the band's rows from the bottom; short rows in the channels' mouths are
# passed over where they don't reach a pin's x
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]

proc lowest_row {rows x count} {
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [incr count -1] < 0} {
      return $row
    }
  }
  return NULL
}

# port registers
# each data port's own register is put in the band's lowest six rows above its
# pin and held there through global placement, so that the index lanes and the
# fill request stage gather over their pins; wire length alone had put lane 0
# and the result register 300 um from them. result_ready enables every result
# register and arrives at the middle pins with 410 ps of the cycle gone, so a
# result register stands halfway between its pin and result_ready's, which
# splits the distance between that enable and the output wire
set middle_x [pin_x [$block findBTerm result_ready]]
set skipped {clk rst_n fill_clk fill_rst_n test_mode scan_en}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $skipped || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
  set x [pin_x $bterm]
  if {[string match result_data* $name]} {
    set x [expr {($x + $middle_x) / 2}]
  }

  set registers {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [scan_source [$bterm getNet]] kind driver
    if {$kind eq "inst"} {
      set registers [list $driver]
    }
  } else {
    set registers [scan_loads [$bterm getNet]]
  }
  set flops [lsearch -all -inline -regexp [lmap inst $registers { list $inst [[$inst getMaster] getName] }] {SDFH}]
  if {[llength $flops] != 1} continue
  lappend ports [list $x [lindex $flops 0 0]]
}

set placed 0
foreach item [lsort -integer -index 0 $ports] {
  lassign $item pin_x inst
  set row [lowest_row $rows $pin_x [expr {$placed % 6}]]
  if {$row eq "NULL"} continue
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
  set x [expr {$origin + max(0, ($x - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr placed
}
utl::info FLW 904 "port registers: $placed held above their pins"

# core reset synchronizer
# hit_ready and result_valid are gated by the synchronized core reset, and
# their pins stand beside rst_n's, so the synchronizer is held above that pin;
# wire length alone put it 140 um east, by the fill path's synchronizers
set reset_x [pin_x [$block findBTerm rst_n]]
set held 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset/* [$inst getName]]} continue
  set row [lowest_row $rows $reset_x [expr {6 + $held}]]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + max(0, ($reset_x - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr held
}
utl::info FLW 911 "core reset: $held cells held above rst_n"

# fill path
# the fill fifo and the fill request arbiter stay at the east end, over the
# fill pins; by wire length alone the arbiter spread towards the slices' request
# pins and its choice among them crossed the band in one cycle. The global
# placer keeps every other cell out of a region, so each region is sized for
# its own cells at the placement density: at 60 and 110 um wide the two
# regions held 4% of the band's cells on 34% of its rows, and the rest of the
# band stood at 49% against a density of 40% (top 38)
set density $::env(PLACE_DENSITY)
set core [$block getCoreArea]
set band_low [[lindex $rows 0] getBBox]
set band_high [[lindex $rows end] getBBox]
set band_height [expr {[$band_high yMax] - [$band_low yMin]}]

proc members_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

set fill_low 1e12
set fill_high 0
foreach bterm [$block getBTerms] {
  if {[string match fill_* [$bterm getName]]} {
    set fill_low [expr {min($fill_low, [pin_x $bterm])}]
    set fill_high [expr {max($fill_high, [pin_x $bterm])}]
  }
}
set width [expr {[members_area {^u_fill_(arb|fifo)/}] / ($density * $band_height)}]
set fill_x [expr {round(($fill_low + $fill_high - $width) / 2)}]
set region [odb::dbRegion_create $block fill_path]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fill_x [$band_low yMin] [expr {round($fill_x + $width)}] [$band_high yMax]
set group [odb::dbGroup_create $region fill_path]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_fill_(arb|fifo)/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 906 "fill path: $members cells in [format %.1f [expr {$width / $unit}]] um from [format %.1f [expr {$fill_x / double($unit)}]] um"

# intake control
# the warp framing and hit_ready take hit_valid and hit_config from the middle
# pins with 360 ps of the cycle gone, so the intake's cells other than its port
# registers stand in a square at the foot of the band over those pins. The
# inverters and buffers on the port registers' outputs stay out of it: each
# scan flop has only QN, so synthesis puts an inverter after each beat_data
# register, and as members of the square those 512 inverters drew every
# beat_data net from its register above its pin to the square and out again to
# its lane, a 13 um funnel of about a thousand nets at x = 249 um, y = 132 um,
# where most of the detailed router's violations stood (tops 50 to 52: 117 of
# 159, 214 of 276); placed by wire length they stand between their register
# and their lane
set port_stages {}
foreach item $ports {
  set nets {}
  foreach iterm [[lindex $item 1] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match u_intake/* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        dict set port_stages [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}
set intake {}
set area 0
foreach inst [$block getInsts] {
  if {![string match u_intake/* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
  if {[dict exists $port_stages [$inst getName]]} continue
  lappend intake $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set hit_x [pin_x [$block findBTerm hit_valid]]
set side [expr {round(sqrt($area / $density))}]
set region [odb::dbRegion_create $block intake_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$hit_x - $side / 2}] [$band_low yMin] [expr {$hit_x + $side / 2}] [expr {[$band_low yMin] + $side}]
set group [odb::dbGroup_create $region intake_control]
foreach inst $intake {
  $group addInst $inst
}
utl::info FLW 913 "intake control: [llength $intake] cells in [format %.1f [expr {$side / double($unit)}]] um over hit_valid, [dict size $port_stages] inverters and buffers on port registers' outputs left free"

# grouper
# the narrowed grouper's own nets, about 1,800 across its middle, fill the
# band's horizontal tracks wherever that middle stands among the other units'
# nets: left free it spread from 80 to 300 um and overflowed at x = 210 to
# 250 um, where the intake, lanes and request crossbar meet (top 44); held
# west of the intake the stripe followed it to 140 to 180 um (top 45). Its
# region therefore starts at the band's west end, where few other nets pass,
# and is sized for its cells at the placement density. It leaves the band's
# lowest 20 rows to the port registers and the intake's buffers: reaching down
# to them, the grouper's compares packed the rows above the port registers at
# 0.8 to 0.97 cell density after the tree, where 79% of top 48's 6,660 router
# violations stood (x = 25 to 125 um, y = 124 to 145 um); without them the
# placed band's foot there stands at 0.76 at most, and the region at 0.69
set foot [expr {20 * [$band_low yMax] - 20 * [$band_low yMin]}]
set width [expr {[members_area {^u_grouper/}] / ($density * ($band_height - $foot))}]
set grouper_low [lindex [lsort -integer [lmap row $rows { [$row getBBox] xMin }]] 0]
set grouper_high [expr {round($grouper_low + $width)}]
set region [odb::dbRegion_create $block grouper]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $grouper_low [expr {[$band_low yMin] + $foot}] $grouper_high [$band_high yMax]
set group [odb::dbGroup_create $region grouper]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_grouper/* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 926 "grouper: $members cells from [format %.1f [expr {$grouper_low / double($unit)}]] to [format %.1f [expr {$grouper_high / double($unit)}]] um"
