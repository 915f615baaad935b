# Checks that stop the flow: constraints that match nothing, unconstrained
# endpoints, macros out of place and supply pins left open.
set failures {}

# constraints
rename ::sta::sta_warn ::sta::sta_warn_reported
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
source $::env(ZSR_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::sdc_warnings {
  lappend failures "constraint: $warning"
}

set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach problem $unconstrained {
  lappend failures "[lindex $problem 0] [lrange $problem 1 10]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAILED $failure"
  }
  write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 950 "[llength $failures] placement checks failed"
}
utl::info FLW 951 "placement checks passed: constraints, endpoints, [llength $macros] macros, supply pins"
