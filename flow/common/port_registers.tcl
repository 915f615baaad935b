# Every port is registered, so each port register is put next to its pin
# and held there through global placement. The wire across the block then
# lies on the register-to-register side, which has the whole cycle. Ports
# that reach more than four registers (reset, scan enable) are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[is_register $driver]} {
        return [list $driver]
      }
      set input [single_input $driver]
      if {$input eq ""} break
      set net [$input getNet]
    }
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set pinned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set registers [port_registers $bterm]
  if {[llength $registers] == 0 || [llength $registers] > 4} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach register $registers {
    if {[$register getPlacementStatus] eq "FIRM"} continue
    set master [$register getMaster]
    $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $register setPlacementStatus FIRM
    lappend pinned [$register getName]
  }
}

set output [open $::env(RESULTS_DIR)/port_registers.txt w]
puts $output [join $pinned "\n"]
close $output
utl::info FLW 970 "[llength $pinned] port registers held at their pins"
