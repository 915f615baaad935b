# partition clock drivers
# The tree builder drives the five partition clock pins from two leaves,
# and one leaf reached the stream unit's pin on its north edge and lane 1's
# pin over 150 um of wire (294 ps of slew at the pin, top-cts-4). Each pin
# now gets a buffer of its own just outside the partition, beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} { continue }
  set pin [[$partition findITerm clk] getBBox]
  set box [$partition getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set gap 1.5
  set sides [list \
    [list [expr {[$box yMax] - [$pin yMax]}] $x [expr {[$box yMax] / double($dbu) + $gap}]] \
    [list [expr {[$pin yMin] - [$box yMin]}] $x [expr {[$box yMin] / double($dbu) - $gap}]] \
    [list [expr {[$box xMax] - [$pin xMax]}] [expr {[$box xMax] / double($dbu) + $gap}] $y] \
    [list [expr {[$pin xMin] - [$box xMin]}] [expr {[$box xMin] / double($dbu) - $gap}] $y]]
  lassign [lindex [lsort -real -index 0 $sides] 0] -> x y
  set name [$partition getName]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name clkbuf_pin_$name -net_name clknet_pin_$name
  puts [format "post_cts: %s clk pin buffered at %.2f %.2f" $name $x $y]

  # At the fast corner a long wire to the pin buffer shrinks less than the
  # buffers of the register tree, from which the port budgets count, so
  # data from the top's ports reached the stream unit's AXI registers early
  # and hold missed by 16.8 ps at FF (signoff-top-2). The route from the
  # tree's leaf is cut into pieces of at most 60 um by buffers, so that
  # its delay is mostly cell delay and scales with the tree across corners.
  set load [[[[$partition findITerm clk] getNet] getFirstOutput] getInst]
  set leaf [[[$load findITerm A] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    puts "post_cts: $name clock buffer driven from the port, no route to cut"
    continue
  }
  lassign [[$leaf getInst] getLocation] leaf_x leaf_y
  set leaf_x [expr {$leaf_x / double($dbu)}]
  set leaf_y [expr {$leaf_y / double($dbu)}]
  set length [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  set repeaters [expr {int($length / 60.0)}]
  set load [$load getName]
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set fraction [expr {double($k) / ($repeaters + 1)}]
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins $load/A] \
      -location [list [expr {$leaf_x + ($x - $leaf_x) * $fraction}] [expr {$leaf_y + ($y - $leaf_y) * $fraction}]] \
      -buffer_name clkbuf_route_${name}_$k -net_name clknet_route_${name}_$k
    set load [[[[[[$block findInst $load] findITerm A] getNet] getFirstOutput] getInst] getName]
  }
  puts [format "post_cts: %s clock route of %.1f um from its leaf cut by %d buffers" $name $length $repeaters]
}

# Each partition reset stage joins the clock net of the nearest partition's
# clock pin. Then the port budgets follow the built tree, so the
# constraints are read again before timing repair. The partitions are
# sinks of the top's tree through their views' clock arcs.
foreach entry $::zsr_stage_clocks {
  set inst [$block findInst [lindex $entry 0]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} { continue }
    if {[lindex $entry 2] ne "" && [$partition getName] ne [lindex $entry 2]} { continue }
    set box [[$partition findITerm clk] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $partition
    }
  }
  set net [[$best findITerm clk] getNet]
  [$inst findITerm CLK] connect $net
  puts [format "post_cts: %s on %s (%s clk, %.1f um away)" [$inst getName] [$net getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# The tile-buffer and AXI ports stand on the partitions' own pins at the die
# edge, and any cell on those nets would stand beyond the partition, so
# repair leaves them alone (top-route-1 put 3,000 hold cells in the channel
# and overflowed global routing through the lanes).
set untouched 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set iterms [$net getITerms]
  if {![llength $iterms]} { continue }
  set through 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} { set through 0 }
  }
  if {$through} {
    $net setDoNotTouch 1
    incr untouched
  }
}
puts "post_cts: $untouched port nets that run straight to a partition pin are left untouched"

set ::clock_tree_built 1
source $::env(ZSR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance of the partitions and the register tree. A partition's register
# latency is its clock pin's arrival plus the middle of its view's
# min_clock_tree_path and max_clock_tree_path (slow corner, rising). The
# partitions that come early are padded with buffers ahead of their pin
# buffer up to the latest one. The tree builder puts a chain of delay
# buffers (delaybuf_*) ahead of the register tree, and its own estimate
# left the top's registers about 200 ps after the partitions' (top-cts-3),
# so buffers leave the end of that chain until the top registers' mean
# latency is nearest to the partitions'.
proc zsr_view_insertion {master} {
  set file [open [file join $::env(ZSR_VIEWS) ${master}_slow.lib]]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "post_cts: no $type rise arc in the $master slow view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc zsr_partition_latencies {} {
  set latencies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin_latency [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set latencies [$inst getName] [expr {$pin_latency + [zsr_view_insertion [[$inst getMaster] getName]]}]
  }
  if {![dict size $latencies]} {
    error "post_cts: no partition on the clock tree"
  }
  return $latencies
}

proc zsr_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {[regexp {^g_partition_reset} [get_full_name $inst]]} { continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} { continue }
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "post_cts: no top register on the clock tree"
  }
  return [expr {$sum / $count}]
}

proc zsr_report_latencies {when} {
  set partitions [zsr_partition_latencies]
  set text [format "post_cts: %s: top registers %.1f ps" $when [zsr_register_latency]]
  dict for {name latency} $partitions {
    append text [format ", %s %.1f" $name $latency]
  }
  puts $text
  return $partitions
}

set chain {}
for {set i 0} {[set inst [$block findInst delaybuf_${i}_clk]] ne "NULL"} {incr i} {
  lappend chain $inst
}
if {![llength $chain]} {
  error "post_cts: the tree builder left no delay buffer chain to balance with"
}
set first [lindex $chain 0]
set step [expr {[get_property [get_pins [$first getName]/Y] arrival_max_rise] \
  - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
set partitions [zsr_report_latencies "before balance"]
set target [tcl::mathfunc::max {*}[dict values $partitions]]

dict for {name latency} $partitions {
  set pads [expr {int(round(($target - $latency) / $step))}]
  for {set n 0} {$n < $pads} {incr n} {
    set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    set driver [$driver getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_pad_$name -net_name clknet_pad_$name
  }
  puts "post_cts: $name clock padded by $pads buffers"
}
estimate_parasitics -placement

set change [expr {int(round(([zsr_register_latency] - $target) / $step))}]
set change [expr {min($change, [llength $chain])}]
for {set n 0} {$n < $change} {incr n} {
  set inst [lindex $chain end-$n]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
for {set n 0} {$n < -$change} {incr n} {
  set last [lindex $chain end]
  lassign [$last getLocation] x y
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets [[[$last findITerm Y] getNet] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name delaybuf_pad_clk -net_name delaynet_pad_clk
}
puts [format "post_cts: the delay buffer chain of %d changed by %d buffers of %.1f ps" [llength $chain] [expr {-$change}] $step]
estimate_parasitics -placement
set partitions [zsr_report_latencies "after balance"]

# The reset stages beside lanes 1 to 3 and the stream unit hang on the
# partition pin nets, about 350 ps ahead of the registers around them, and
# the core reset's recovery at their clear pins missed by 49.8 ps at global
# route (top-cts-8). Each group of stages now takes a chain of buffers as
# long as its partition's insertion delay, so that the stages are clocked
# with the partition's registers and the top's.
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} { continue }
  set name [$partition getName]
  set net [[$partition findITerm clk] getNet]
  set stages {}
  set location {}
  foreach iterm [$net getITerms] {
    if {[regexp {^g_partition_reset} [[$iterm getInst] getName]]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[regexp {^g_partition_reset} [get_full_name $pin]]} {
      lappend stages $pin
    }
  }
  if {![llength $stages]} { continue }
  lassign $location x y
  set latency [get_property [get_pins $name/clk] arrival_max_rise]
  set count [expr {int(round(([dict get $partitions $name] - $latency) / $step))}]
  set loads $stages
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_stage_$name -net_name clknet_stage_$name
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]
  }
  estimate_parasitics -placement
  set arrivals [lmap pin $stages {get_property $pin arrival_max_rise}]
  puts [format "post_cts: %d reset stage pins beside %s clocked through %d buffers at %.1f ps" \
    [llength $stages] $name $count [tcl::mathfunc::max {*}$arrivals]]
}

# A partition output that its view gives no timing arc is a constant,
# driven by a tie cell inside the partition (the stream unit's
# st_reg_rd_data[31:16], the lanes' sv_hdr[7:6]). With no drive in the
# view, the top's repair never buffers such a net: st_reg_rd_data[20] ran
# 380 um on M6 to the APB read multiplexer, with a 3.09 ns edge at
# signoff-top-1. Each such net with a load gets a buffer just
# outside the partition's edge beside the pin, which the repair then sees
# as the net's driver, whether the loads are top cells or another
# partition's pins. Nets that run straight to a top port are left alone,
# as above.
set constants 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} { continue }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    if {![llength $loads]} { continue }
    set pin [get_pins "[$partition getName]/[[$iterm getMTerm] getName]"]
    if {[llength [get_timing_edges -to $pin]]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 974 "[get_full_name $pin] has no shape"
    }
    # just outside the nearest edge of the partition
    set gap [expr {round(1.0 * $dbu)}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    switch $nearest {
      west { set x [expr {[$box xMin] - $gap}] }
      east { set x [expr {[$box xMax] + $gap}] }
      south { set y [expr {[$box yMin] - $gap}] }
      north { set y [expr {[$box yMax] + $gap}] }
    }
    # without a buffer name, insert_buffer stopped with signal 11
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name constbuf_[$partition getName] -net_name constnet_[$partition getName]
    incr constants
  }
}
puts "post_cts: $constants constant partition outputs buffered beside their pins"
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper
detailed_placement
