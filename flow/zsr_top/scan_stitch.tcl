# The top's own chains: chain 10 takes every scan flop on clk and chain 11
# every one on pclk, each in a serpentine by rows of its global places.
# The synchronizers keep their plain flops and are in no chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(2.7 * $dbu)}]

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1 || ![dict exists $domains [get_name $clocks]]} {
    utl::error FLW 990 "[$inst getName] is clocked by [llength $clocks] clocks: [get_name $clocks]"
  }
  dict lappend domains [get_name $clocks] $inst
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set summary {}
foreach chain {10 11} clock {clk pclk} {
  set flops [dict get $domains $clock]
  if {![llength $flops]} {
    utl::error FLW 991 "no scan flop on $clock for chain $chain"
  }
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {$y / $row}] [list $x $flop]
  }
  set order {}
  set direction increasing
  foreach key [lsort -integer -decreasing [dict keys $rows]] {
    foreach entry [lsort -integer -index 0 -$direction [dict get $rows $key]] {
      lappend order [lindex $entry 1]
    }
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }

  # scan_in feeds the first SI, each QN the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set previous [$scan_in getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 992 "[$flop getName] has its SI connected already"
    }
    odb::dbITerm_connect $si $previous
    set previous [$flop findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      odb::dbITerm_connect $previous [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$previous getNet]
  }

  # The RTL ties scan_out low, and the tie cell goes once it drives nothing.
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

  # A buffer at the port keeps its load off the last flop.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  odb::dbITerm_connect [$buffer findITerm A] $previous
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  odb::dbITerm_connect [$buffer findITerm Y] $port_net
  $scan_out connect $port_net
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin xMax] + round(1.0 * $dbu)}] [expr {[$pin yMin]}]
  $buffer setPlacementStatus PLACED

  set output [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
  puts $output [join [lmap flop $order {$flop getName}] "\n"]
  close $output
  lappend summary "chain $chain ($clock): [llength $order] flops"
}
utl::info FLW 993 [join $summary ", "]
estimate_parasitics -placement
