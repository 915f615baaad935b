# Chains are stitched by location once the cells have their global places.
# A partition has one clock domain and two chains. Each chain takes one half
# of the flops (west and east) and runs south along the half's inner column
# and back north along its outer one, so that it starts and ends near the
# scan ports on the north edge. A level that sets ZSR_SCAN_CHAINS gets one
# chain for each clock named there instead, in a serpentine by rows from
# the north, which suits the top's ports on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]

proc serpentine {flops band downward} {
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set order {}
  set ascending 1
  foreach row [lsort -integer -[expr {$downward ? "decreasing" : "increasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 0 -[expr {$ascending ? "increasing" : "decreasing"}] [dict get $rows $row]]
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 940 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name $clocks] $inst
}

# flop order of each chain
set chains [dict create]
if {[info exists ::env(ZSR_SCAN_CHAINS)]} {
  foreach entry $::env(ZSR_SCAN_CHAINS) {
    lassign [split $entry :] chain clock
    if {![dict exists $domains $clock]} {
      utl::error FLW 944 "no scan flop on $clock for chain $chain"
    }
    dict set chains $chain [serpentine [dict get $domains $clock] $band 1]
    dict unset domains $clock
  }
  if {[dict size $domains]} {
    utl::error FLW 945 "no chain for the scan flops on [join [dict keys $domains] {, }]"
  }
} else {
  if {[dict size $domains] != 1} {
    utl::error FLW 941 "scan flops in [dict size $domains] clock domains, but the chains are planned for one"
  }
  set flops [dict get $domains [lindex [dict keys $domains] 0]]

  # halves by the flops' median x, then columns within each half
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]

  foreach chain {0 1} half [list $west $east] {
    set xs [lsort -integer [lmap flop $half {lindex [$flop getLocation] 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set inner {}
    set outer {}
    foreach flop $half {
      set x [lindex [$flop getLocation] 0]
      if {($chain == 0) == ($x >= $split)} {
        lappend inner $flop
      } else {
        lappend outer $flop
      }
    }
    dict set chains $chain [concat [serpentine $inner $band 1] [serpentine $outer $band 0]]
  }
}

set summary {}
dict for {chain order} $chains {
  # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 942 "[$flop getName] has its SI connected already"
    }
    odb::dbITerm_connect $si $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The RTL ties scan_out low: the tie cell goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  # A buffer beside the port keeps the port's load off the last flop,
  # which may also drive a functional output.
  regexp {_ASAP7_75t_\w+$} [[[lindex $order end] getMaster] getName] flavour
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$flavour] "scan_out_buffer_$chain"]
  odb::dbITerm_connect [$buffer findITerm A] $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  odb::dbITerm_connect [$buffer findITerm Y] $port_net
  $scan_out connect $port_net
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - round(1.0 * $dbu))}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - round(1.0 * $dbu))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set output [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
  puts $output [join [lmap flop $order {$flop getName}] "\n"]
  close $output
  lappend summary "chain $chain: [llength $order] flops"
}
utl::info FLW 943 [join $summary ", "]
estimate_parasitics -placement
