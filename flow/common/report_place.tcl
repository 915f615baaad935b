source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/place_report.txt

# utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set output [open $report w]
puts $output [format "core %.2f x %.2f um, cells %d (%.1f um2), macros %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $output

# setup at the slow corner
set output [open $report a]
puts $output [format "slow corner: setup wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $output
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
