source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(ZSR_SDC)

# registers by the names that synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the start database"
  }
  return [dict get $::registers $name]
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    odb::dbITerm_connect $iterm [odb::dbNet_create [ord::get_db_block] "[$inst getName]_eco1"]
  }
  return [$iterm getNet]
}

# starting point
# A routed start keeps its wires, except on the nets that the ECO changes.
# Its timing here comes from global routes, as in the flow's own repair
# after global routing.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# ports of the new logic
# Every register input is the flop's QN net, and the old next state of
# result_code is the net on its D pin, which the new logic now drives.
set compressor u_save.u_compressor
set ports [dict create]
dict set ports row_valid_n [output_net [register {u_save.u_reader.data_valid$_SDFF_PN0_}]]
for {set i 0} {$i < 3} {incr i} {
  dict set ports "row_y_n\[$i\]" [output_net [register "u_save.u_reader.rows_arrived\[$i\]\$_SDFF_PN0_"]]
}
foreach name {anchor slope_x slope_y} {
  for {set i 0} {$i < 24} {incr i} {
    dict set ports "${name}_n\[$i\]" [output_net [register "$compressor.$name\[$i\]\$_DFFE_PP_"]]
  }
}
dict set ports stage_last_n [output_net [register "$compressor.u_width.stage_last\$_SDFF_PN0_"]]
set cut {}
for {set i 0} {$i < 5} {incr i} {
  set flop [register "$compressor.u_width.result_code\[$i\]\$_SDFFE_PN0P_"]
  set pin [$flop findITerm D]
  dict set ports "code_next\[$i\]" [$pin getNet]
  set net [odb::dbNet_create $block "eco1_code_d_$i"]
  dict set ports "code_d\[$i\]" $net
  lappend cut $pin $net
}

# Two places guide the new cells: the plane registers, which feed all but
# the last gates, and the width-class registers around result_code.
proc centroid {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {name inst} $::registers {
    if {[string match $pattern $name]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lassign [centroid "$compressor.u_width.*"] target_x target_y
lassign [centroid "$compressor.slope_*"] plane_x plane_y

# The reset is the port's net or any net of its buffer tree: the one whose
# driver lies nearest the target.
set reset [[$block findBTerm rst_n] getNet]
set tree [list $reset]
set best $reset
set best_distance 1e18
for {set i 0} {$i < [llength $tree]} {incr i} {
  foreach iterm [[lindex $tree $i] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set net [[$inst getFirstOutput] getNet]
    lappend tree $net
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
}
dict set ports rst_n $best
utl::info FLW 970 "reset taken from [$best getName], one of [llength $tree] nets of its tree"

# new cells
# The cells of the synthesized logic go in under their own names with an
# eco1_ prefix, and the flops under the names that synthesis of the revised
# RTL gives them.
set input [open $::env(ECO1_CELLS)]
set text [read $input]
close $input
set added {}
set flops {}
set nets [dict create]
# Each input of the new logic is buffered apart from the old loads of its
# net, so that the new loads add one pin to the old driver.
set inputs [dict create]
set input_buffer [$db findMaster BUFx2_ASAP7_75t_L]
foreach {match master name pins} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {[string match DFFHQN* $master]} {
    regsub {^DFFHQN} $master SDFH master
    set name "$compressor.u_width.[string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]"
  } else {
    set name "eco1_[string trim $name {\\_}]"
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lappend added $inst
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set net [string trim $net]
    if {$pin eq "CLK"} { continue }
    if {[dict exists $ports $net] && [string match code_d* $net]} {
      set db_net [dict get $ports $net]
    } elseif {[dict exists $ports $net]} {
      if {![dict exists $inputs $net]} {
        set buffer [odb::dbInst_create $block $input_buffer "eco1_input_[dict size $inputs]"]
        set buffered [odb::dbNet_create $block "eco1_input_net_[dict size $inputs]"]
        odb::dbITerm_connect [$buffer findITerm A] [dict get $ports $net]
        odb::dbITerm_connect [$buffer findITerm Y] $buffered
        lappend added $buffer
        dict set inputs $net $buffered
      }
      set db_net [dict get $inputs $net]
    } elseif {[dict exists $nets $net]} {
      set db_net [dict get $nets $net]
    } elseif {[regexp {^_(\d+)_$} $net -> number]} {
      set db_net [odb::dbNet_create $block "eco1_net_$number"]
      dict set nets $net $db_net
    } elseif {[regexp {^\\(\w+)\[(\d+)\]$} $net -> wire number]} {
      set db_net [odb::dbNet_create $block "eco1_${wire}_$number"]
      dict set nets $net $db_net
    } else {
      error "eco1: net $net of $name is neither a port nor a wire of the new logic"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    odb::dbITerm_connect $iterm $db_net
  }
}
set flop [$block findInst "$compressor.u_width.range_escape\$_DFFE_PP_"]
if {$flop eq "NULL"} {
  error "eco1: the new logic has no range_escape flop"
}
foreach {pin net} $cut {
  $pin disconnect
  odb::dbITerm_connect $pin $net
}
utl::info FLW 971 "[llength $added] cells added, [llength $flops] of them flops, result_code D pins moved to the new logic"

# initial places
# Each new cell starts at the mean place of what it connects to: the old
# driver of each of its nets, the old loads of the nets that it drives, and
# the other new cells, refined over rounds from the plane registers.
set places [dict create]
foreach inst $added {
  dict set places $inst [list $plane_x $plane_y]
}
for {set round 0} {$round < 100} {incr round} {
  set next [dict create]
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        } elseif {[dict exists $places $other_inst]} {
          lassign [dict get $places $other_inst] x y
        } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
          lassign [$other_inst getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $inst [dict get $places $inst]
    }
  }
  set places $next
}
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# legalization
# Every cell of the start is locked, so that only the new cells move. The
# new cells keep two free sites on each side: packed as tightly as the
# base, their 1,400 nets overflowed the routing that the routed lane leaves
# beside the compressor (509 overflows in the incremental global route),
# and the detours cost about 450 ps.
proc place_new_cells {} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -instances [get_cells [lmap inst $::added {$inst getName}]] -left 2 -right 2
  foreach inst $::locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
place_new_cells

# clock and scan
# Each flop takes the leaf net of the nearest register on the ungated
# tree, whose buffers lead straight back to the clk port, at most four new
# flops a leaf. A gated leaf nearer by would clock the flop only while its
# gate is open. The flop joins the chain in front of that register, taking
# over its SI, and two flops at one register go in one after the other.
# The link to the register's SI goes through a buffer of its own, so that
# the flop's output net has only new loads and stays free for the repair,
# which stopped with ODB-0373 on a dont_touch net shared with an old SI.
# The chain lists keep the database's names, brackets escaped.
proc from_clock_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}
set ungated [dict create]
set candidates {}
dict for {name inst} $registers {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $ungated $net]} {
    dict set ungated $net [from_clock_port $net]
  }
  if {[dict get $ungated $net]} {
    lappend candidates $inst
  }
}
set chains {}
foreach index {0 1} {
  set input [open $::env(ECO1_CHAINS)/scan_chain_$index.txt]
  lappend chains [split [string trim [read $input]] "\n"]
  close $input
}
set successors {}
set links {}
set leaf_flops [dict create]
foreach new_flop $flops {
  lassign [$new_flop getLocation] flop_x flop_y
  set nearest ""
  set nearest_distance 1e18
  foreach inst $candidates {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaf_flops $net] && [dict get $leaf_flops $net] >= 4} { continue }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {[$leaf getSigType] ne "CLOCK" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco1: [$leaf getName] of [$nearest getName] is no leaf net of the tree"
  }
  odb::dbITerm_connect [$new_flop findITerm CLK] $leaf
  dict incr leaf_flops $leaf
  odb::dbITerm_connect [$new_flop findITerm SE] [[$nearest findITerm SE] getNet]

  set successor [$nearest getName]
  set chain ""
  foreach index {0 1} {
    set names [lindex $chains $index]
    set position [lsearch -exact $names $successor]
    if {$position >= 0} {
      set chain $index
      lset chains $index [linsert $names $position [$new_flop getName]]
    }
  }
  if {$chain eq ""} {
    error "eco1: $successor is in no chain list"
  }
  set scan_in [$nearest findITerm SI]
  set shift_net [$scan_in getNet]
  $scan_in disconnect
  odb::dbITerm_connect [$new_flop findITerm SI] $shift_net
  set link [odb::dbInst_create $block $input_buffer "eco1_scan_[llength $links]"]
  set link_net [odb::dbNet_create $block "eco1_scan_net_[llength $links]"]
  odb::dbITerm_connect [$link findITerm A] [output_net $new_flop]
  odb::dbITerm_connect [$link findITerm Y] $link_net
  odb::dbITerm_connect $scan_in $link_net
  lassign [$nearest getLocation] x y
  $link setLocation [expr {($x + $flop_x) / 2}] [expr {($y + $flop_y) / 2}]
  $link setPlacementStatus PLACED
  lappend links $link
  dict set successors $nearest 1
  utl::info FLW 972 "[$new_flop getName] on [$leaf getName] from [$driver getName], chain $chain ahead of $successor"
}
foreach index {0 1} {
  set output [open $::env(RESULTS_DIR)/scan_chain_$index.txt w]
  puts $output [join [lindex $chains $index] "\n"]
  close $output
}
utl::info FLW 973 "[llength $flops] flops on [dict size $leaf_flops] leaf nets and in the chains, ahead of [dict size $successors] registers"
lappend added {*}$links
place_new_cells

# changed nets
proc note_changed {nets} {
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set ::changed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set changed [dict create]
foreach inst $added {
  note_changed [lmap iterm [$inst getITerms] {$iterm getNet}]
}
note_changed [lmap {pin net} $cut {set net}]
global_route -end_incremental -allow_congestion

# timing of the new logic
# Only new cells, and nets that join new cells alone, may be sized or
# buffered, so every other cell and net is dont_touch while the repair
# runs. Like the flow's own repair after global routing, it reads the
# global routes. Legalization and routing of the repaired cells cost up to
# 36 ps, so the repair keeps a margin of 40 ps and runs again, up to three
# rounds, while the new endpoints have less.
set endpoints {}
foreach new_flop $flops {
  lappend endpoints "[$new_flop getName]/D"
}
foreach successor [dict keys $successors] {
  lappend endpoints "[$successor getName]/SI"
}
for {set i 0} {$i < 5} {incr i} {
  lappend endpoints "[[register "$compressor.u_width.result_code\[$i\]\$_SDFFE_PN0P_"] getName]/D"
}
proc worst_slack {delay} {
  set worst 1e9
  foreach endpoint $::endpoints {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $endpoint]] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

for {set round 1} {1} {incr round} {
  estimate_parasitics -global_routing
  set slack [worst_slack max]
  utl::info FLW 976 [format "round %d: worst setup slack of the new endpoints %.1f ps" $round $slack]
  if {$slack >= 40 || $round > 3} {
    break
  }

  set new_cells [dict create]
  foreach inst $added {
    dict set new_cells $inst 1
  }
  set new_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getBTermCount]} { continue }
      set own 1
      foreach other [$net getITerms] {
        if {![dict exists $new_cells [$other getInst]]} {
          set own 0
        }
      }
      if {$own} {
        dict set new_nets $net 1
      }
    }
  }
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && (![dict exists $new_nets $net] || [$net getSigType] ne "SIGNAL")} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  repair_timing -setup -setup_margin 40 -verbose
  foreach object $kept {
    $object setDoNotTouch 0
  }

  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $new_cells $inst]} {
      lappend added $inst
    }
  }
  place_new_cells
  foreach inst $added {
    note_changed [lmap iterm [$inst getITerms] {$iterm getNet}]
  }
  global_route -end_incremental -allow_congestion
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}

# Global routing drops the wires of every net that it saw change, so on a
# routed start those are routed again too.
if {$routed} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  if {![llength [[$block findNet $name] getGuides]]} {
    error "eco1: net $name is to be routed but has no guides"
  }
}
set output [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
puts $output [join [lsort [dict keys $changed]] "\n"]
close $output
set output [open $::env(RESULTS_DIR)/eco1_cells.txt w]
puts $output [join [lmap inst $added {$inst getName}] "\n"]
close $output
utl::info FLW 974 "[llength $added] cells added, $moved cells of the start moved, [dict size $changed] nets to route"

# timing of the new paths
utl::info FLW 975 [format "worst slack of the new endpoints: setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]
set worst ""
set worst_slack 1e9
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
  if {$path ne "" && [get_property $path slack] < $worst_slack} {
    set worst_slack [get_property $path slack]
    set worst $endpoint
  }
}
report_checks -path_delay max -to [get_pins $worst] -format full_clock_expanded

# pin access, as the route step of the ECO stage expects
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

write_db $::env(RESULTS_DIR)/5_eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_edit.sdc
