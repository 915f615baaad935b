# Die of the top from the partitions' own dies: four lanes in a row two band
# periods above the south edge, the stream unit centred below the north edge.
proc die_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set size [list [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  odb::dbDatabase_destroy $db
  return $size
}
lassign [die_of $::env(ZSR_LANE_DB)] lane_width lane_height
lassign [die_of $::env(ZSR_STREAM_DB)] stream_width stream_height

# Partition origins stay on 0.432 um, the common multiple of the site
# width (0.054) and the M4 and M5 track pitch (0.048), so that every
# partition pin lies on a top track.
# The lanes keep the pitch of the stream unit's link rows, so a narrower
# lane widens the channels between them.
set grid 0.432
set lane_channel 8.0
set lane_pitch [expr {round($::env(ZSR_LINK_PITCH) / $grid) * $grid}]
if {$lane_width + $lane_channel > $lane_pitch + 1e-6} {
  utl::error FLW 983 [format "lane %.3f um wide leaves less than %.1f um of channel at a pitch of %.3f um" \
    $lane_width $lane_channel $lane_pitch]
}
set die_width [expr {3 * $lane_pitch + $lane_width}]

# The stream unit's origin must sit on the M6 band grid, so the channel
# above the lanes is the widest whole number of band periods within 12 um.
set period $::env(ZSR_BAND_PERIOD)
set channel [expr {floor(12.0 / $period + 1e-6) * $period}]
# One band period is left free above the stream unit. Its sequencer and
# register pins lie on its north edge, which the top's logic can reach only
# along that strip (top-route-2 overflowed there with the stream unit on the
# die edge).
set north_strip $period
# A strip is left free below the lanes, outside the core. With the lanes on
# the die edge, each tile-buffer port stood on its lane pin, same layer and
# same box, and its net had no wire and so no parasitics (2,144 nets in
# signoff-top-1). Across the strip each port gets a wire of its own. The
# strip is two band periods: with one, the stream unit's origin (113.4 um)
# lay off the M4 track grid (0.048 um), which its M4 pins on the west and
# east edges must follow, and the macro placement moved it to 113.424 um,
# off the band grid (top-route-6). Both grids meet every 10.8 um.
set south_strip [expr {2 * $period}]
set die_height [expr {$south_strip + $lane_height + $channel + $stream_height + $north_strip}]
set stream_x [expr {round(($die_width - $stream_width) / 2 / $grid) * $grid}]
set lane_y $south_strip
set stream_y [expr {$south_strip + $lane_height + $channel}]
foreach {name value} [list lane $lane_height stream $stream_height die $die_height] {
  if {abs($value / $period - round($value / $period)) > 1e-6} {
    utl::error FLW 980 "$name height $value um is not a whole number of M6 band periods"
  }
}
set track 0.048
foreach {name value} [list "lane origin" $lane_y "stream unit origin" $stream_y] {
  if {abs($value / $period - round($value / $period)) > 1e-6 || abs($value / $track - round($value / $track)) > 1e-6} {
    utl::error FLW 981 "$name y = $value um is not on both the M6 band grid and the M4 track grid"
  }
}

# the floorplan chapter's outline: about 4:1 and within the die-area goal
set ratio [expr {$die_width / $die_height}]
if {$ratio < 3.8 || $ratio > 4.2 || $die_width * $die_height > 185000} {
  utl::error FLW 982 [format "die %.3f x %.3f um (%.2f:1, %.0f um2) is outside 3.8 to 4.2:1 or 185,000 um2" \
    $die_width $die_height $ratio [expr {$die_width * $die_height}]]
}

set output [open $::env(WORK_HOME)/floorplan.mk w]
puts $output [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
set margin $::env(ZSR_CORE_MARGIN)
puts $output [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin [expr {$south_strip + $margin}] \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $output [format "export ZSR_LANE_PITCH = %.3f" $lane_pitch]
puts $output [format "export ZSR_LANE_Y = %.3f" $lane_y]
puts $output [format "export ZSR_STREAM_ORIGIN = %.3f %.3f" $stream_x $stream_y]
close $output
puts [format "lanes %.3f x %.3f um at a pitch of %.3f um (channel %.3f um, %.1f um above the south edge), stream unit %.3f x %.3f um at (%.3f, %.3f), channel %.1f um, die %.3f x %.3f um" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}] $lane_y $stream_width $stream_height \
  $stream_x $stream_y $channel $die_width $die_height]
