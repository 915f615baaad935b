# Ports that stand exactly on a partition pin
# 2,144 tile-buffer and AXI ports are drawn on the partition pin below them,
# same layer and same box, so the router leaves their nets without a wire
# and the flow's routed check fails on them. Each such net gets one segment
# inside the shared pin shape, which adds no metal. Any other net without
# a wire is listed and still fails the check.
set block [ord::get_db_block]
set joined 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]]} continue
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] + [llength $iterms] < 2} continue
  set segment {}
  if {[llength $bterms] == 1 && [llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    set pin [[lindex $iterms 0] getBBox]
    foreach bpin [[lindex $bterms 0] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$pin xMin] && [$box yMin] == [$pin yMin] && [$box xMax] == [$pin xMax] && [$box yMax] == [$pin yMax]} {
          set segment [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $segment]} {
    lappend unrouted [$net getName]
    continue
  }
  lassign $segment layer x0 y0 x1 y1
  set width [$layer getWidth]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  if {$y1 - $y0 >= $x1 - $x0} {
    set x [expr {($x0 + $x1) / 2}]
    $encoder addPoint $x [expr {$y0 + $width / 2}]
    $encoder addPoint $x [expr {$y1 - $width / 2}]
  } else {
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint [expr {$x0 + $width / 2}] $y
    $encoder addPoint [expr {$x1 - $width / 2}] $y
  }
  $encoder end
  incr joined
}
puts "post_detail_route: $joined port nets joined inside their shared pin shapes"
if {[llength $unrouted]} {
  puts "post_detail_route: [llength $unrouted] nets without a wire: [lrange $unrouted 0 19]"
}
