set block [ord::get_db_block]

# the port registers were held through global placement; the detailed placer
# legalizes them from here on like any other cell
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 905 "port registers: $released released to the detailed placer"

# the fill path's region guides global placement only: the detailed placer
# takes a region as a fence, and the spine's buffers and the request crossbar's
# cells that global placement put among the fill path found no site outside it
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
