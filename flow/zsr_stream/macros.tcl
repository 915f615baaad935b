# The reorder buffer's four macros stand in two back-to-back pairs, under
# the read data pins with a strip of rows above them for the read
# data registers. R0 puts a macro's pins on its west edge, MY on its east
# edge, so every pin edge faces open rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
if {[llength $regfiles] != 4} {
  utl::error FLW 921 "expected four fakeregfile_128x64 instances, found [llength $regfiles]"
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]

set width [[[lindex $regfiles 0] getMaster] getWidth]
set height [[[lindex $regfiles 0] getMaster] getHeight]
set gap [expr {round($::env(ZSR_MACRO_GAP) * $dbu)}]
# The macro pins sit on M4 tracks when the origin is a multiple of the M4
# pitch.
set pitch [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pitch [expr {[lindex $pitch 1] - [lindex $pitch 0]}]
set strip [expr {round($::env(ZSR_MACRO_STRIP) * $dbu)}]
set y [expr {(([$core yMax] - $strip - $height) / $pitch) * $pitch / double($dbu)}]
# near the east end (floorplan.tcl)
set east [expr {[$die xMax] - round($::env(ZSR_BUFFER_MARGIN) * $dbu)}]
set west [expr {$east - 4 * $width - $gap}]
set offsets [list 0 $width [expr {2 * $width + $gap}] [expr {3 * $width + $gap}]]

foreach inst $regfiles offset $offsets orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list [expr {($west + $offset) / double($dbu)}] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows stop 2 um short of each macro (MACRO_ROWS_HALO_X) for pin access,
# and the next 6 um in front of each pin edge are a soft blockage that
# global placement leaves empty for the hold buffers of the macro inputs.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set room [expr {round(6.0 * $dbu)}]
foreach inst $regfiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set near [expr {[$box xMin] - $halo}]
    set far [expr {$near - $room}]
  } else {
    set near [expr {[$box xMax] + $halo}]
    set far [expr {$near + $room}]
  }
  set blockage [odb::dbBlockage_create $block [expr {min($near, $far)}] [$box yMin] [expr {max($near, $far)}] [$box yMax]]
  $blockage setSoft
}
