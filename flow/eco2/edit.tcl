source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc log_step {text} {
  puts "eco2: $text"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# parasitics and constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
if {$::env(ECO2_START_STAGE) eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco2_start.spef
  }
} else {
  estimate_parasitics -placement
}

# starting point
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_count [dict size $before]
global_route -start_incremental

# registers of the base by their RTL names
# The database escapes the brackets of generate names and the synthesized
# names carry the flop type after a $, so both are taken off.
set register [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  dict set register [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
}

proc register_pin {name pin} {
  if {![dict exists $::register $name]} {
    utl::error FLW 1101 "register $name is not in the routed stream unit"
  }
  set iterm [[dict get $::register $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 1102 "$name/$pin is not connected"
  }
  return [$iterm getNet]
}

# The ports of the new cells, each on a net of the base. Every register of
# the base has only QN, which the ports named *_n take.
set port_net [dict create]
dict set port_net cmd_valid_n [register_pin cmd_valid QN]
dict set port_net cmd_op_n [register_pin cmd_op QN]
# The save pointers count eight places with a wrap bit (4 bits); the setup
# pointer is read modulo 8, as the patched RTL's setup_count.
foreach bit {0 1 2 3} {
  dict set port_net alloc_pointer_n\[$bit\] [register_pin u_save.alloc_pointer\[$bit\] QN]
  dict set port_net done_pointer_n\[$bit\] [register_pin u_save.done_pointer\[$bit\] QN]
}
foreach bit {0 1 2} {
  dict set port_net setup_pointer_n\[$bit\] [register_pin u_save.setup_pointer\[$bit\] QN]
}
for {set k 0} {$k < 16} {incr k} {
  for {set j 0} {$j < 5} {incr j} {
    dict set port_net depth_codes_n\[[expr {5 * $k + $j}]\] \
      [register_pin u_save.stage_header\[[expr {16 * $k + $j}]\] QN]
  }
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set port_net read_address_n\[$bit\] [register_pin u_regs.addr\[$bit\] QN]
}

# read mux: each read_data[15:0] flop takes its D from the new cells, which
# take the old D net
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [dict get $register u_regs.read_data\[$bit\]]
  set d [$flop findITerm D]
  dict set port_net read_next\[$bit\] [$d getNet]
  set net [odb::dbNet_create $block eco2_read_next_$bit]
  $d disconnect
  $d connect $net
  dict set port_net read_next_eco\[$bit\] $net
  lappend read_flops $flop
}

# the register block, where the new cells go
set sum_x 0
set sum_y 0
set count 0
dict for {name inst} $register {
  if {[string match u_regs.* $name]} {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set regs_center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
log_step "register block: $count flops around ([expr {[lindex $regs_center 0] / double($dbu)}],\
  [expr {[lindex $regs_center 1] / double($dbu)}]) um"

# core reset
# rst_n reaches the register block through a tree of buffers. The new cells
# take the true-polarity net of that tree whose driver is nearest the block,
# so the port itself keeps its one load.
set reset_port [[$block findBTerm rst_n] getNet]
set reset_nets {}
set frontier [list [list $reset_port 1]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output_polarity $polarity
      } elseif {[string match INV* $master]} {
        set output_polarity [expr {!$polarity}]
      } else {
        continue
      }
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend next [list $output $output_polarity]
        if {$output_polarity} {
          lappend reset_nets [list $output [$iterm getInst]]
        }
      }
    }
  }
  set frontier $next
}
set reset_net ""
set best 1e18
foreach entry $reset_nets {
  lassign $entry net driver
  set gap [distance [center $driver] $regs_center]
  if {$gap < $best} {
    set best $gap
    set reset_net $net
  }
}
if {$reset_net eq ""} {
  utl::error FLW 1103 "no buffered net of rst_n found"
}
dict set port_net rst_n $reset_net
log_step "rst_n from [$reset_net getName], [expr {$best / double($dbu)}] um from the register block"

# new cells
# The netlist of the new cells is read as yosys writes it: one instance a
# statement, every pin connected by name.
set file [open $::env(ECO2_CELLS)]
set text [read $file]
close $file
regsub -all {\(\*[^*]*\*\)} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set body [lindex [regexp -inline {module\s+zsr_eco2_cells[^;]*;(.*)endmodule} $text] 1]

set scan_en [[$block findBTerm scan_en] getNet]
set new_insts {}
set new_flops {}
set clock_pins {}
set internal [dict create]
set lib_name [dict create]
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|wire|assign)\s} $statement]} { continue }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master_name cell_name pins]} {
    utl::error FLW 1104 "cannot read the statement: $statement"
  }
  set cell_name [string trimleft $cell_name \\]
  set flop [regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size flavour]
  # synthesis maps to DFFHQN, and every flop becomes its scan twin
  if {$flop} {
    set master_name SDFHx${size}_ASAP7_75t_$flavour
    set name u_regs.[string map {[ \\[ ] \\]} $cell_name]
  } else {
    set name eco2_[string trim $cell_name _]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1105 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {-> pin net_name} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)} $pins] {
    set net_name [string trim $net_name]
    set iterm [$inst findITerm $pin]
    if {$flop && $pin eq "CLK"} {
      lappend clock_pins $iterm
      continue
    }
    set key [string trimleft $net_name \\]
    if {[dict exists $port_net $key]} {
      set net [dict get $port_net $key]
    } elseif {[dict exists $internal $key]} {
      set net [dict get $internal $key]
    } else {
      set net [odb::dbNet_create $block eco2_[string map {\\ {} . _ \[ _ \] {} $ _} [string trim $key _]]]
      dict set internal $key $net
    }
    $iterm connect $net
  }
  if {$flop} {
    [$inst findITerm SE] connect $scan_en
    lappend new_flops $inst
  }
}
set unused [dict keys [dict filter $port_net script {key net} {expr {[$net getITermCount] + [$net getBTermCount] == 0}}]]
if {[llength $unused]} {
  utl::error FLW 1106 "nets of the base not used by the new cells: $unused"
}
log_step "[llength $new_insts] cells added, [llength $new_flops] of them flops"

# placement
# The per-tile count (tile_raw) and the logic ahead of it start at the middle
# of the depth codes that it reads, which lie across the save engine; every
# other new cell starts at the register block. Every cell of the base is
# locked, so the legalizer places the new cells alone, in the free sites
# nearest their starting points.
set sum_x 0
set sum_y 0
for {set k 0} {$k < 16} {incr k} {
  for {set j 0} {$j < 5} {incr j} {
    lassign [center [dict get $register u_save.stage_header\[[expr {16 * $k + $j}]\]]] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set headers_center [list [expr {$sum_x / 80}] [expr {$sum_y / 80}]]
set header_cells [dict create]
set frontier {}
foreach flop $new_flops {
  if {[string match *tile_raw* [$flop getName]]} {
    lappend frontier $flop
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    dict set header_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set source [$driver getInst]
      if {[lsearch -exact $new_insts $source] >= 0 && ![[$source getMaster] isSequential]
          && ![dict exists $header_cells [$source getName]]} {
        lappend next $source
      }
    }
  }
  set frontier $next
}
foreach inst $new_insts {
  if {[dict exists $header_cells [$inst getName]]} {
    $inst setLocation {*}$headers_center
  } else {
    $inst setLocation {*}$regs_center
  }
  $inst setPlacementStatus PLACED
}
log_step "[dict size $header_cells] cells start at the depth codes, ([expr {[lindex $headers_center 0] / double($dbu)}],\
  [expr {[lindex $headers_center 1] / double($dbu)}]) um, the others at the register block"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set spread 0
foreach inst $new_insts {
  set seed [expr {[dict exists $header_cells [$inst getName]] ? $headers_center : $regs_center}]
  set spread [expr {max($spread, [distance [center $inst] $seed])}]
}
log_step "new cells placed within [expr {$spread / double($dbu)}] um of their starting points"

# clock
# Each new flop joins the leaf net of the nearest leaf buffer of the
# ungated tree, whose buffers lead straight back to the clk port, at most
# four new flops a leaf.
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
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { continue }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks && [from_clock_port $net]} {
    lappend leaves [list $net [center [$driver getInst]]]
  }
}
log_step "[llength $leaves] leaf nets of the ungated tree"
set added [dict create]
foreach iterm $clock_pins {
  set position [center [$iterm getInst]]
  set leaf ""
  set best 1e18
  foreach entry $leaves {
    lassign $entry net place
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} { continue }
    set gap [distance $position $place]
    if {$gap < $best} {
      set best $gap
      set leaf $net
    }
  }
  $iterm connect $leaf
  dict incr added [$leaf getName]
  log_step "[[$iterm getInst] getName] on [$leaf getName], [expr {$best / double($dbu)}] um from its buffer"
}

# scan
# Each new flop goes into the chain just ahead of the chained flop nearest
# it: it takes that flop's SI net, and its QN feeds that SI. Flops that pick
# the same place follow one another in the order of x.
set chained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend chained $inst
  }
}
set chain_names [dict create]
foreach chain {0 1} {
  set file [open $::env(ECO2_START_RESULTS)/scan_chain_$chain.txt]
  dict set chain_names $chain [split [string trim [read $file]] "\n"]
  close $file
}
set scan_nets {}
set scan_targets {}
foreach flop [lmap entry [lsort -integer -index 0 [lmap flop $new_flops {list [lindex [center $flop] 0] $flop}]] {lindex $entry 1}] {
  set target ""
  set best 1e18
  foreach candidate $chained {
    set gap [distance [center $candidate] [center $flop]]
    if {$gap < $best} {
      set best $gap
      set target $candidate
    }
  }
  set target_si [$target findITerm SI]
  [$flop findITerm SI] connect [$target_si getNet]
  lappend scan_nets [$target_si getNet]
  $target_si disconnect
  $target_si connect [[$flop findITerm QN] getNet]
  lappend scan_targets $target
  set found {}
  dict for {chain names} $chain_names {
    set index [lsearch -exact $names [$target getName]]
    if {$index >= 0} {
      dict set chain_names $chain [linsert $names $index [$flop getName]]
      lappend found $chain
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1107 "[$target getName] is in [llength $found] chain lists"
  }
  log_step "scan: [$flop getName] ahead of [$target getName] in chain $found"
}
# lengthened chain lists for the scan shift check
dict for {chain names} $chain_names {
  set file [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
  puts $file [join $names "\n"]
  close $file
  log_step "scan chain $chain: [llength $names] flops"
}

# changed nets
set changed [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach flop $read_flops {
  dict set changed [[[$flop findITerm D] getNet] getName] 1
}
foreach net $scan_nets {
  dict set changed [$net getName] 1
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
log_step "[llength $new_insts] cells added, $moved of $before_count cells moved; [dict size $changed] nets to reroute"
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# timing of the changed paths
estimate_parasitics -global_routing
set endpoints {}
foreach flop [concat $new_flops $read_flops $scan_targets] {
  lappend endpoints [sta::find_pin [$flop getName]/D] [sta::find_pin [$flop getName]/SI]
}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $endpoints -sort_by_slack] 0]
    log_step [format "%-4s %s slack %.1f ps at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# guides and pin access for the route steps of the ECO stage
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set changed [$net getName] 1
  }
}
set output [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {![llength [$net getGuides]] && [$net getITermCount] + [$net getBTermCount] > 1} {
    utl::error FLW 1108 "net $name is to be rerouted but has no guides"
  }
  puts $output $name
}
close $output
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

write_db $::env(RESULTS_DIR)/5_eco_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_edit.sdc
log_step "done"
