# After the clock tree: each SRAM's clock pin joins the leaf net of the
# nearest register on the same, ungated clock (a net that leads back to the
# root through buffers and inverters only), so the SRAM is clocked with the
# registers around it. Then the constraints are read again, since the
# port budgets follow the built tree, and timing is repaired.
proc zsr_on_root {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] == $root} { return 1 }
    set up ""
    foreach d [$net getITerms] {
      if {[$d isOutputSignal]} {
        set drv [$d getInst]
        set cell [[$drv getMaster] getName]
        if {[string match "BUF*" $cell] || [string match "INV*" $cell]} {
          foreach pin [$drv getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] != "NULL"} { set up [$pin getNet] }
          }
        }
      }
    }
    if {$up == ""} { return 0 }
    set net $up
  }
  return 0
}

proc zsr_leaf_net_near {block root x y} {
  set best ""
  set best_d 1e18
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} { continue }
    set ck [$inst findITerm CLK]
    if {$ck == "NULL"} { continue }
    set net [$ck getNet]
    if {$net == "NULL"} { continue }
    # an ungated leaf: the tree's buffers lead back to the root net itself
    set ok [zsr_on_root $net $root]
    if {!$ok} { continue }
    set loc [$inst getLocation]
    set d [expr {abs([lindex $loc 0] - $x) + abs([lindex $loc 1] - $y)}]
    if {$d < $best_d} { set best_d $d; set best $net; set best_loc $loc }
  }
  if {$best eq ""} { return [list "" 0 {}] }
  return [list $best $best_d $best_loc]
}

# A memory's clock pins load 25 fF each, so each memory gets a leaf
# buffer of its own, beside the nearest register and driven from the same
# net as that register's leaf buffer. On the leaf itself the two pins of a
# reorder-buffer memory gave its registers 80 to 92 ps of clock slew at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_nets [dict create]
foreach m $::zsr_macro_clocks {
  lassign $m iname pname root
  set inst [$block findInst $iname]
  set iterm [$inst findITerm $pname]
  if {![dict exists $macro_nets $iname]} {
    set bbox [$iterm getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    lassign [zsr_leaf_net_near $block $root $x $y] net d location
    if {$net == ""} { error "post_cts: no register leaf net found for $iname/$pname" }
    set leaf_buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "post_cts: the leaf [$net getName] of $iname is driven by [[$leaf_buffer getMaster] getName], not a buffer"
    }
    set trunk [[$leaf_buffer findITerm A] getNet]
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set macro_nets $iname $macro_net
    puts [format "post_cts: %s clocked by clkbuf_macro_%d from %s, beside the leaf %s (nearest register %.1f um away)" \
      $iname $index [$trunk getName] [$net getName] [expr {double($d) / $dbu}]]
  }
  $iterm connect [dict get $macro_nets $iname]
}

set ::clock_tree_built 1
source $::env(ZSR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper
detailed_placement
