# The SRAMs leave their fences first, because the legalizer would try to
# move a fixed macro that belongs to a group. Buffers from timing repair
# join no fence, so each is given to the fence that it lies in, or lies
# within 2 um of (the port buffers under the partitions' pins), or it
# would be pushed out of the partition.
set block [ord::get_db_block]
set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
}

set joined 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] - $reach && $x < [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      $group addInst $inst
      incr joined
    }
  }
}
utl::info FLW 984 "$joined cells joined the fence they lie in or next to"
