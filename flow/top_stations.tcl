# Station groups, each in a strip of the band under its partition. Sourced by the pin plan, since both are
# set before the first global placement.
foreach {slice station} $station_groups {
  set box [[$block findInst $slice] getBBox]
  set region [odb::dbRegion_create $block $station]
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - round($station_strip_height * $dbu)}] \
    [$box xMax] [$box yMin]

  # The placers hold a region's cells only through a group of the region.
  set group [odb::dbGroup_create $region $station]
  if {$group eq "NULL"} {
    utl::error FLW 48 "no group for $station"
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $station/* [$inst getName]] || [string match $station.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 46 "no instance of $station for its group"
  }
  utl::info FLW 47 "$station: $members instances in a group under $slice"
}
