# Views of a partition for the top: the LEF once, and a Liberty timing
# model for the one corner (ZSR_CORNER) that this session loads. A
# partition with its clock tree is timed with propagated clocks, with its
# extracted parasitics once routed and estimated wires before. A placed one
# has ideal clocks.
set name $::env(ZSR_PARTITION)
set corner $::env(ZSR_CORNER)
set views $::env(ZSR_VIEWS)
file mkdir $views

switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ZSR_PARTITION_DB)
set routed [expr {[info exists ::env(ZSR_PARTITION_SPEF)] && $::env(ZSR_PARTITION_SPEF) ne ""}]
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
  set ::clock_tree_built 1
}

# The partition's own constraints without its driving cell, which
# write_timing_model would otherwise add to every arc from the clock port.
set file [open $::env(ZSR_PARTITION_SDC)]
set constraints {}
set drivers {}
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    append constraints $line "\n"
  } else {
    lappend drivers $line
  }
}
close $file
set sdc [file join $views $name.sdc]
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
source $sdc

if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(ZSR_PARTITION_SPEF)
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set library [file join $views ${name}_$corner.lib]
write_timing_model -library_name ${name}_$corner -cell_name $name $library

# The view's clock-tree arcs give the earliest and latest register, while
# the port budgets count from the mean arrival, which the top's tree must
# match at the partition's pin. The mean goes beside the view, with the
# clock port's driving cell as in the partition's own timing.
foreach line $drivers {
  eval $line
}
set file [open [file join $views ${name}_$corner.clock] w]
puts $file [format "mean_clock_arrival %.2f" [mean_clock_arrival clk]]
close $file

# write_timing_model gives each data input a setup and hold check with no
# dependence on the input's slew, and no slew limit. Behind every data
# input stands a standard cell (the input buffer or a hold buffer), whose
# Liberty allows 320 ps at every corner (default_max_transition of the
# kit's standard-cell libraries). Without that limit on the view's pin, the
# top neither repairs nor reports a slow edge there: checks-final-2 found
# 577.9 ps at the stream unit's l0_sv_valid behind 170 um of the top's M2,
# which cost 191.5 ps of wire and 279.3 ps in the hold buffer behind the
# pin, while the top's own timing, by the view, met. Each data input pin of
# the view therefore gets max_transition 320 (ps, the view's time unit).
set file [open $library]
set lines [split [read $file] "\n"]
close $file
if {![llength [lsearch -all -regexp $lines {time_unit\s*:\s*"1ps"}]]} {
  utl::error FLW 986 "$library: time unit is not 1ps"
}
set output {}
set pin ""
set limited 0
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name_of_pin]} {
    set pin $name_of_pin
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ne "clk"} {
      lappend output "${indent}max_transition : 320;"
      incr limited
    }
    set pin ""
  } elseif {[regexp {^\s*direction :} $line]} {
    set pin ""
  }
}
if {$limited == 0} {
  utl::error FLW 987 "$library: no data input pin found for a slew limit"
}
set file [open $library w]
puts -nonewline $file [join $output "\n"]
close $file
utl::info FLW 988 "$name $corner view: max_transition 320 ps on $limited data input pins"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
}
utl::info FLW 985 "$name views for the $corner corner written to $views"
