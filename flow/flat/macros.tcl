# Every SRAM goes where its partition placed it, moved by the partition's
# origin in the top, with the partition's soft keep-outs before its pins.
proc copy_macros {path prefix x_offset y_offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {round($x_offset * $dbu)}]
  set dy [expr {round($y_offset * $dbu)}]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set source [[$db getChip] getBlock]
  set placed 0
  foreach inst [$source getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name "$prefix/[$inst getName]"
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 982 "no macro $name in the flat netlist"
    }
    lassign [$inst getLocation] x y
    place_macro -macro_name $name -orientation [$inst getOrient] \
      -location [list [expr {($x + $dx) / double($dbu)}] [expr {($y + $dy) / double($dbu)}]]
    [$block findInst $name] setPlacementStatus FIRM
    incr placed
  }
  foreach blockage [$source getBlockages] {
    set box [$blockage getBBox]
    set copy [odb::dbBlockage_create $block [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    if {[$blockage isSoft]} {
      $copy setSoft
    }
  }
  odb::dbDatabase_destroy $db
  return $placed
}

set placed 0
foreach lane {0 1 2 3} {
  incr placed [copy_macros $::env(ZSR_LANE_DB) u_lane$lane [expr {$lane * $::env(ZSR_LANE_PITCH)}] 0]
}
incr placed [copy_macros $::env(ZSR_STREAM_DB) u_stream {*}$::env(ZSR_STREAM_ORIGIN)]
utl::info FLW 983 "$placed macros placed as in their partitions"
