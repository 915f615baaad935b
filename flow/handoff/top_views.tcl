# Timing view of the top for the one corner (ZSR_CORNER) that this session
# loads, with the partitions' views of the same corner (ZSR_PARTITION_LIBS),
# and at the slow corner its abstract. With several corners in one session
# the fast view took the slow clock-to-output, which hid hold at the top.
set corner $::env(ZSR_CORNER)
set view_folder $::env(ZSR_HANDOFF_VIEWS)
file mkdir $view_folder
set timing_view [file join $view_folder zsr_top_$corner.lib]

switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
}
foreach library [concat $libraries $::env(ZSR_PARTITION_LIBS)] {
  read_liberty $library
}
read_db $::env(ZSR_HANDOFF_DB)
set ::clock_tree_built 1

# The top's constraints without its driving cell, which write_timing_model
# would otherwise add to every arc from the clock ports. They are sourced
# at the global level and set variables of their own (views among them).
set file [open $::env(ZSR_HANDOFF_SDC)]
set constraints {}
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    append constraints $line "\n"
  }
}
close $file
set file [open [file join $view_folder zsr_top_views.sdc] w]
puts -nonewline $file $constraints
close $file
source [file join $view_folder zsr_top_views.sdc]

set_propagated_clock [all_clocks]
read_spef $::env(ZSR_HANDOFF_SPEF)
write_timing_model -library_name zsr_top_$corner -cell_name zsr_top $timing_view

# The input slew limit of the partitions' views (flow/zsr_top/abstract.tcl)
# holds at the top's data inputs as well: each drives a standard cell of
# the top or a partition pin, both limited to 320 ps.
set file [open $timing_view]
set lines [split [read $file] "\n"]
close $file
if {![llength [lsearch -all -regexp $lines {time_unit\s*:\s*"1ps"}]]} {
  utl::error FLW 1151 "$timing_view: time unit is not 1ps"
}
set output {}
set pin ""
set limited 0
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name_of_pin]} {
    set pin $name_of_pin
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ni {clk pclk}} {
      lappend output "${indent}max_transition : 320;"
      incr limited
    }
    set pin ""
  } elseif {[regexp {^\s*direction :} $line]} {
    set pin ""
  }
}
if {$limited == 0} {
  utl::error FLW 1152 "$timing_view: no data input pin found for a slew limit"
}
set file [open $timing_view w]
puts -nonewline $file [join $output "\n"]
close $file

# the bands are opened in this abstract afterwards (flow/handoff/band_lef.tcl)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_folder zsr_top_bloated.lef]
}
utl::info FLW 1153 "zsr_top $corner view: max_transition 320 ps on $limited data input pins, written to $view_folder"
