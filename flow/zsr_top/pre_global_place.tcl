source $::env(ZSR_FLOW)/common/port_registers.tcl

# lane stages
# Each lane's op register and first done register are held just north of
# the lane's own op and done pins through global placement, so that the
# 800 um to the sequencer lies on their register-to-register side and the
# wire at the lane stays within its 430 and 440 ps budgets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(1.0 * $dbu)}]
set held {}
foreach lane {0 1 2 3} {
  set partition [$block findInst u_lane$lane]
  set north [[$partition getBBox] yMax]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(op_valid|op_code|op_tb_index\[\d\]|done_valid|done_code)$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    # the register sits behind one gate at most (an inverter after QN, a
    # reset gate before D)
    set registers {}
    if {[$iterm isInputSignal]} {
      for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} break
        if {[is_register $driver]} {
          lappend registers $driver
          break
        }
        set input [single_input $driver]
        if {$input eq ""} break
        set net [$input getNet]
      }
    } else {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $partition || ![$other isInputSignal]} continue
        if {[is_register $inst]} {
          lappend registers $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [is_register [$load getInst]]} {
              lappend registers [$load getInst]
            }
          }
        }
      }
    }
    if {[llength $registers] != 1} {
      utl::error FLW 971 "u_lane$lane/$pin meets [llength $registers] registers, not one"
    }
    set register [lindex $registers 0]
    set box [$iterm getBBox]
    set master [$register getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    $register setLocation $x [expr {$north + $gap}]
    $register setPlacementStatus FIRM
    lappend held [$register getName]
  }
}
if {[llength $held] != 32} {
  utl::error FLW 972 "[llength $held] lane stage registers found, not 32"
}

set output [open $::env(RESULTS_DIR)/port_registers.txt a]
puts $output [join $held "\n"]
close $output
utl::info FLW 973 "[llength $held] lane stage registers held at their lane pins"
