# Views of a placed partition for the top: the LEF once, and a Liberty
# timing model for the one corner (ZSR_CORNER) that this session loads.
# Clocks are ideal until the partition has its tree.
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

# The partition's own constraints without its driving cell, which
# write_timing_model would otherwise add to every arc from the clock port.
set file [open $::env(ZSR_PARTITION_SDC)]
set constraints {}
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    append constraints $line "\n"
  }
}
close $file
set sdc [file join $views $name.sdc]
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
source $sdc

source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name ${name}_$corner -cell_name $name [file join $views ${name}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
}
utl::info FLW 985 "$name views for the $corner corner written to $views"
