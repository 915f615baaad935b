# Ports in the order given, spread evenly over one edge between two
# coordinates, each on a routing track of its layer. South and north edges
# take M5, west and east M4. A south or north row may alternate M5 with M3,
# which halves its span: each layer's pins stay two of its tracks apart.
proc place_pin_row {names side from to {layers {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 910 "no ports for the $side edge between $from and $to um"
  }
  # a pin runs along its layer's direction, into the die
  if {$side in {south north}} {
    if {![llength $layers]} {
      set layers M5
    }
    set grids {}
    set sizes {}
    foreach layer $layers {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      lappend grids [[$block findTrackGrid $tech_layer] getGridX]
      lappend sizes [list [expr {[$tech_layer getWidth] / double($dbu)}] 0.192]
    }
  } else {
    set layers M4
    set grids [list [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
    set sizes {{0.192 0.024}}
  }
  set step [expr {($to - $from) / double($count)}]
  if {$step * [llength $layers] < 0.096} {
    utl::error FLW 911 "$count ports do not fit on the $side edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set choice [expr {$index % [llength $layers]}]
    set layer [lindex $layers $choice]
    set grid [lindex $grids $choice]
    set size [lindex $sizes $choice]
    set want [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set track [lindex $grid [lsearch -sorted -integer -bisect $grid $want]]
    set position [expr {$track / double($dbu)}]
    switch $side {
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ports by name, a bus by its base name with its bits in ascending order.
proc ports_named {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach base $args {
    set matched [lsearch -all -inline -exact $names $base]
    if {![llength $matched]} {
      set pattern [format {^%s\[[0-9]+\]$} $base]
      set matched [lsort -dictionary [lsearch -all -inline -regexp $names $pattern]]
    }
    if {![llength $matched]} {
      utl::error FLW 912 "no port is named $base"
    }
    lappend found {*}$matched
  }
  return $found
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      utl::error FLW 913 "port [$bterm getName] has no place on the die edge"
    }
  }
}
