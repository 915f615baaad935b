source $::env(ZSR_FLOW)/common/port_registers.tcl

# Each lane's reload distributor keeps its words and headers over that
# lane's reload link pins: during global placement its storage registers
# (ZSR_DISTRIB_HELD) stand in name order on a grid that fills a strip, and
# are released with the port registers afterwards. Its control registers
# stay free, since they take their inputs from the centre. Left free, the placer pulled all four
# distributors towards the beat register beside the reorder buffer, their
# outputs then crossed the macros to the ends of the unit, and the routing
# over the macros overflowed (stream-grt-10).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip [expr {round($::env(ZSR_DISTRIB_STRIP) * $dbu)}]
set row [[lindex [$block getRows] 0] getSite]
set site_width [$row getWidth]
set row_height [$row getHeight]
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]

set held {}
foreach lane {0 1 2 3} {
  set west [$core xMax]
  set east [$core xMin]
  foreach bterm [$block getBTerms] {
    if {![string match "l${lane}_rl_*" [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set west [expr {min($west, [[$bpin getBBox] xMin])}]
      set east [expr {max($east, [[$bpin getBBox] xMax])}]
    }
  }
  set from [expr {($west + $east - $strip) / 2}]
  set from [expr {max([$core xMin], min($from, [$core xMax] - $strip))}]
  set from [expr {[$core xMin] + ($from - [$core xMin]) / $site_width * $site_width}]

  set prefix "u_reload.g_distrib\[$lane\]"
  set registers {}
  set widest 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || ![is_register $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [regexp $::env(ZSR_DISTRIB_HELD) $name]} {
      lappend registers $inst
      set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
    }
  }
  set registers [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $registers]

  # grid
  set pitch [expr {($widest / $site_width + 2) * $site_width}]
  set columns [expr {$strip / $pitch}]
  set needed [expr {([llength $registers] + $columns - 1) / $columns}]
  if {$needed > $rows} {
    utl::error FLW 931 "distributor $lane: [llength $registers] registers do not fit in a strip of $::env(ZSR_DISTRIB_STRIP) um"
  }
  set index 0
  foreach register $registers {
    set column [expr {$index % $columns}]
    set line [expr {$index / $columns * $rows / $needed}]
    $register setLocation [expr {$from + $column * $pitch}] [expr {[$core yMin] + $line * $row_height}]
    $register setPlacementStatus FIRM
    lappend held [$register getName]
    incr index
  }
  utl::info FLW 932 [format "distributor %d: %d registers held in x %.2f to %.2f um" $lane \
    [llength $registers] [expr {$from / double($dbu)}] [expr {($from + $strip) / double($dbu)}]]
}

# released with the port registers after global placement
set output [open $::env(RESULTS_DIR)/port_registers.txt a]
puts $output [join $held "\n"]
close $output
