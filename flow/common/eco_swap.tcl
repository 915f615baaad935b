source $::env(SCRIPTS_DIR)/load.tcl
set ::started [clock seconds]

proc log_step {text} {
  puts [format "swap: %5d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# The last step of a partition's ECO stage: threshold-voltage swaps alone,
# on the routed and extracted result of its last pass. A cell changes only
# between its RVT, LVT and SLVT flavours, which share footprint, pins and
# layout but for the implant, so no cell moves, no wire changes and the
# extracted parasitics of every net stay true. The stream unit's third
# pass left setup -34.4 ps at SS on 3 endpoints and one pin at 0.3381 ns
# of slew (signoff-stream-8) on nets that its routing rounds had freed and
# routed again; a further pass with routing would trade them for misses on
# the nets that its own rounds free.
#
# A cell is swapped towards SLVT (R to L to SL) when it drives a pin over
# the slew limit or lies on a path that misses setup at SS, and is put back
# when the swap takes the hold slack through it under zero at any corner.
load_design routed.odb routed.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/routed.spef
  }
}
read_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(ZSR_SDC)
read_parasitics

# The worst slacks as report_worst_slack gives them: after a replace_cell
# the scene-wide worst slack of sta::worst_slack_scene read -584.8 ps
# where the worst path had -34.4.
proc report_state {stage} {
  foreach min_max {max min} {
    sta::redirect_string_begin
    report_worst_slack -$min_max -digits 2
    set text [string trim [sta::redirect_string_end]]
    log_step "$stage $min_max: $text"
  }
  log_step "$stage slew violations [sta::max_slew_violation_count]"
}
report_state routed
set start_cells [llength [$block getInsts]]

# Second supply straps over the memories. The macro grid joins each
# memory's M4 supply bars to the core's M5 straps, 5.4 um apart, so a
# memory 8.4 um wide can lie under one strap of a net: the stream unit's
# reorder-buffer memories 0 and 3 took their VSS current through one M5
# strap each and dropped 6.7 and 7.0 mV, 1% against at most 1%
# (signoff-stream-8), where the two under two straps dropped 5.1 mV. Each
# memory under a single M5 strap of a supply net gets a second one of the
# same width, on the same track phase, as near its middle as the routed
# M5 wires allow with the wide-metal spacing (flow/common/macro_straps.py
# reads them from the DEF), with copies of the first strap's M4-M5 and
# M5-M6 vias over the memory. A strap adds metal only: no cell or signal
# wire changes, and LVS and DRC judge it at sign-off.
set m5 [[[ord::get_db] getTech] findLayer M5]
set requests {}
set crossing [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match zsr_* [$master getName]]} { continue }
  set box [$inst getBBox]
  foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "swap: no net $net_name" }
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} { continue }
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
          lappend straps $sbox
        }
      }
    }
    if {[llength $straps] != 1} { continue }
    dict set crossing "[$inst getName] $net_name" [lindex $straps 0]
    lappend requests [format "%s %s %.3f %.3f %.3f %.3f %.3f" [$inst getName] $net_name \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
      [expr {[$box yMax] / 1000.0}] [expr {[[lindex $straps 0] xMin] / 1000.0}]]
  }
}
if {[$block getDefUnits] != 1000} { error "swap: the strap step reads microns at 1000 units" }
set added_straps 0
if {[llength $requests]} {
  set def $::env(OBJECTS_DIR)/5_eco_swap.def
  write_def $def
  set request_file $::env(OBJECTS_DIR)/5_eco_swap_straps.txt
  set channel [open $request_file w]
  puts $channel [join $requests "\n"]
  close $channel
  set answer [exec python3 [file join [file dirname [info script]] macro_straps.py] $def $request_file]
  foreach line [split $answer "\n"] {
    # names keep their backslashes, so the line is not read as a list
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> inst_name net_name x]} { error "swap: unexpected answer '$line'" }
    set key "$inst_name $net_name"
    if {![dict exists $crossing $key]} { error "swap: unexpected answer '$line'" }
    if {$x eq "none"} {
      log_step "$inst_name $net_name: no free place for a second M5 strap"
      continue
    }
    set old [dict get $crossing $key]
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set new_x [expr {round($x * 1000)}]
    set dx [expr {$new_x - [$old xMin]}]
    set swire [$old getSWire]
    odb::dbSBox_create $swire $m5 $new_x [$box yMin] [expr {$new_x + [$old xMax] - [$old xMin]}] [$box yMax] STRIPE
    set centre [expr {([$old xMin] + [$old xMax]) / 2}]
    set vias 0
    set existing {}
    foreach any [[$block findNet $net_name] getSWires] {
      lappend existing {*}[$any getWires]
    }
    foreach other $existing {
      if {![$other isVia]} { continue }
      set via_x [expr {([$other xMin] + [$other xMax]) / 2}]
      set via_y [expr {([$other yMin] + [$other yMax]) / 2}]
      if {$via_x != $centre || $via_y < [$box yMin] || $via_y > [$box yMax]} { continue }
      set via [$other getBlockVia]
      if {$via eq "NULL"} { set via [$other getTechVia] }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {$layers ni {{M4 M5} {M5 M6}}} { continue }
      odb::dbSBox_create $swire $via [expr {$via_x + $dx}] $via_y STRIPE
      incr vias
    }
    incr added_straps
    log_step [format "%s %s: second M5 strap at x %.3f um (the first at %.3f), %d vias" $inst_name $net_name \
      $x [expr {[$old xMin] / 1000.0}] $vias]
  }
}
log_step "$added_straps supply straps added over the memories"

# the next faster flavour of a master, or "" at SLVT or where none may be used
proc faster {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} { return "" }
  foreach next [dict get {R {L SL} L {SL} SL {}} $vt] {
    set cell [get_lib_cells -quiet */$base$next]
    if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} { return $base$next }
  }
  return ""
}

# the worst hold slack through an instance's output pins
proc hold_through {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swaps 0
set reverted 0
# One step faster; put back if the hold through the cell falls under
# zero. No parasitics source is set for the resizer, so the swapped cell's
# nets keep their extracted parasitics (a swap in the database itself, by
# dbInst swapMaster, left the timing graph wrong: setup -584.8 ps after one
# buffer).
proc swap_master {inst name} {
  replace_cell [$inst getName] $name
}
proc try_swap {inst why} {
  set master [[$inst getMaster] getName]
  set next [faster $master]
  if {$next eq ""} { return 0 }
  set before [hold_through $inst]
  swap_master $inst $next
  set after [hold_through $inst]
  if {$after < 0 && $after < $before} {
    swap_master $inst $master
    incr ::reverted
    log_step [format "%s %s -> %s put back: hold %.1f ps through it (%s)" [$inst getName] $master $next $after $why]
    return 0
  }
  incr ::swaps
  log_step [format "%s %s -> %s (%s)" [$inst getName] $master $next $why]
  return 1
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return [regexp {^(clkbuf_|clkload|delaybuf_|clknet_)} [$inst getName]]
}

# slew: the driver of each pin over the limit, until it meets or is SLVT
for {set round 0} {$round < 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  set changed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} { continue }
    incr count
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    incr changed [try_swap [$driver getInst] "slew at $pin_name"]
  }
  if {$count != [sta::max_slew_violation_count]} {
    error "swap: $count slew violations read from the report, [sta::max_slew_violation_count] counted"
  }
  if {!$changed} { break }
}
report_state slew

# setup: the cells on each path that misses at SS, worst path first
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} { break }
  # the cells are listed before any swap, since a swap leaves the paths
  # found before it stale (signal 11 when they were read after one)
  set listed {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} { continue }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock] || [is_clock_cell $inst]} { continue }
      lappend listed [list $inst $end]
    }
  }
  set changed 0
  foreach entry $listed {
    lassign $entry inst end
    incr changed [try_swap $inst "setup to $end"]
  }
  report_state "round$round"
  if {!$changed} { break }
}
report_state swapped
# judged again on the extracted parasitics read anew
read_parasitics
report_state final

if {[llength [$block getInsts]] != $start_cells} {
  error "swap: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
log_step "$swaps cells swapped, $reverted put back"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
log_step done
