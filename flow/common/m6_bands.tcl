# A third of M6 is kept free for the GPU's buses, as horizontal bands on a
# grid that starts at the die origin, so that the top can continue them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set period [expr {round($::env(ZSR_BAND_PERIOD) * $dbu)}]
set band [expr {$period / 3}]

if {[$die dy] % $period != 0} {
  utl::error FLW 901 "die height [expr {[$die dy] / double($dbu)}] um is not a whole number of M6 band periods"
}

for {set y [expr {[$die yMin] + $period - $band}]} {$y < [$die yMax]} {incr y $period} {
  odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] [expr {$y + $band}]
}
utl::info FLW 902 "M6 bands: [expr {[$die dy] / $period}] of [expr {$band / double($dbu)}] um every [expr {$period / double($dbu)}] um"
