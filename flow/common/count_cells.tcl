read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 buffers 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} continue
  dict incr counts cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_75t_SL { dict incr counts SLVT }
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
  }
}
set cells [dict get $counts cells]
set report [open $::env(RESULTS_DIR)/cells.txt w]
puts $report [format "%s: %d cells (%d flops, %d clock gates, %d buffers), %d macros, cell area %.1f um2" \
  [$block getName] $cells [dict get $counts flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts macros] $area]
puts $report [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts LVT] \
  [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}]]
close $report
puts [exec cat $::env(RESULTS_DIR)/cells.txt]
