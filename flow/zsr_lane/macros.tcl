# The two staging halves stand flush with the west and east core edges,
# centred in height, with their pin edges facing the logic between them.
# The pins are on the left edge in R0, so the west half is mirrored.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set halves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend halves $inst
  }
}
if {[llength $halves] != 2} {
  utl::error FLW 920 "expected two fakeram_256x128 instances, found [llength $halves]"
}
set halves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $halves]
lassign $halves west east

set width [[$west getMaster] getWidth]
set height [[$west getMaster] getHeight]
set rows_below [expr {(([$core dy] - $height) / 2) / $row_height}]
set y [expr {([$core yMin] + $rows_below * $row_height) / double($dbu)}]

place_macro -macro_name [$west getName] -location [list [expr {[$core xMin] / double($dbu)}] $y] -orientation MY
place_macro -macro_name [$east getName] -location [list [expr {([$core xMax] - $width) / double($dbu)}] $y] -orientation R0

# The rows stop 2 um short of each macro (MACRO_ROWS_HALO_X), which keeps
# the pin edge clear for access. The next 8 um are a soft blockage: global
# placement leaves them empty, and the hold buffers that every SRAM input
# needs after the clock tree can be legalized into them.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set room [expr {round(8.0 * $dbu)}]
foreach inst $halves {
  set box [$inst getBBox]
  if {$inst eq $west} {
    set near [expr {[$box xMax] + $halo}]
    set far [expr {$near + $room}]
  } else {
    set near [expr {[$box xMin] - $halo}]
    set far [expr {$near - $room}]
  }
  set blockage [odb::dbBlockage_create $block [expr {min($near, $far)}] [$box yMin] [expr {max($near, $far)}] [$box yMax]]
  $blockage setSoft
  $inst setPlacementStatus FIRM
}
