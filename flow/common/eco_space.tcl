# Room for the planned ECOs: the registers that ZSR_ECO_CELLS names, with
# the last logic levels ahead of them, are spread by two sites on each side.
set registers {}
foreach pattern $::env(ZSR_ECO_CELLS) {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    utl::error FLW 960 "no cell matches $pattern, so no room is left for the ECO"
  }
  lappend registers {*}$found
}
set inputs [get_pins -of_objects $registers -filter "direction == input"]
set cone [get_fanin -to $inputs -flat -only_cells -levels 4]
set_placement_padding -instances [concat $registers $cone] -left 2 -right 2
utl::info FLW 961 "ECO room around [llength $cone] cells"
