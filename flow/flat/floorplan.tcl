source $::env(ZSR_FLOW)/common/m6_bands.tcl
source $::env(ZSR_FLOW)/zsr_top/pins.tcl

# Each partition's cells are fenced into the core that the partition has
# in the hierarchical build, and the top's own cells stay outside.
proc core_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  odb::dbDatabase_destroy $db
  return $box
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fences [dict create]
lassign [core_of $::env(ZSR_LANE_DB)] x0 y0 x1 y1
foreach lane {0 1 2 3} {
  set offset [expr {round($lane * $::env(ZSR_LANE_PITCH) * $dbu)}]
  dict set fences u_lane$lane [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1]
}
lassign [core_of $::env(ZSR_STREAM_DB)] x0 y0 x1 y1
lassign [lmap value $::env(ZSR_STREAM_ORIGIN) {expr {round($value * $dbu)}}] dx dy
dict set fences u_stream [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]

set members [dict create]
dict for {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  dict set members $name 0
}
# The SRAMs stay out of the groups, because the legalizer would try to
# place a fixed macro that belongs to a fence.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set prefix [lindex [split [$inst getName] /] 0]
  if {[dict exists $fences $prefix]} {
    [$block findGroup $prefix] addInst $inst
    dict incr members $prefix
  }
}
utl::info FLW 981 "fences: [join [lmap {name count} $members {format "%s %d cells" $name $count}] {, }]"
