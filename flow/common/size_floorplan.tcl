# Die and core from the synthesized area. The die height is given on the M6
# band grid; the core keeps 1.08 um (four rows) to the die on every side,
# and its width gives the starting utilization, counting every flop that
# the scan swap will replace at its scan flop's area.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin 1.08
set die_height $::env(ZSR_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {($cell_area + $macro_area) / ($::env(ZSR_UTILIZATION) / 100.0)}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# a level may set a least width, which then lowers its utilization
if {[info exists ::env(ZSR_MIN_CORE_WIDTH)] && $core_width < $::env(ZSR_MIN_CORE_WIDTH)} {
  set core_width [expr {ceil($::env(ZSR_MIN_CORE_WIDTH) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]

set output [open $::env(WORK_HOME)/floorplan.mk w]
puts $output [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $output [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
close $output
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
