# Placed timing in functional mode, where scan_en is tied low, at the slow
# corner. The flow's own constraints leave scan_en free for hold repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SIGNOFF_MODE) func
source $::env(ZSR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(RESULTS_DIR)/place_report_func.txt
set output [open $report w]
puts $output [format "func mode, slow corner: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps (fast corner)" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast]]
close $output
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
puts [exec head -1 $report]
