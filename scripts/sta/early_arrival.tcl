# The stream unit's AXI ports and the lanes' tile-buffer ports run straight
# to the top's ports, whose budgets count from the mean arrival at the
# top's own registers, while a partition's budgets count from the mean
# arrival at its registers. One session reads one level at one corner.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(ZSR_CORNER)
set level $::env(ZSR_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(SIGNOFF_MODE) func
set view_corner [dict get {SS slow TT typical FF fast} $corner]

foreach flavour {LVT RVT SLVT} {
  foreach stem [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      SEQ_${flavour}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$stem
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "zsr_top"} {
  set views $::env(ZSR_TOP_VIEWS)
  foreach partition {zsr_lane zsr_stream} {
    read_liberty $views/${partition}_$view_corner.lib
  }
}

set path [level_database $level]
read_db $path
set spef [file join [file dirname $path] 6_final.spef]
if {$stage eq "final"} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set mean [mean_clock_arrival clk]
set file [open $::env(ZSR_OUT)/${level}_$corner.txt w]
puts $file "database $path"
puts $file [format "mean %.1f" $mean]
if {$level eq "zsr_top"} {
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_stream} {
    set pin [get_pins $instance/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set seconds [lindex [dict get $arrivals clk] 1]
    puts $file [format "pin %s %.1f" $instance [sta::time_sta_ui $seconds]]
  }
}
close $file
