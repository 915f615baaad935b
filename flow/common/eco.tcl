source $::env(SCRIPTS_DIR)/load.tcl
set ::started [clock seconds]

proc log_step {text} {
  puts [format "eco: %5d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# The ECO runs as sessions of the flow, each within the time that one run
# may take: the edit step (ZSR_ECO_STEP edit) repairs, legalizes and finds
# the pin access points, the route step routes the changed nets, and the
# reroute step routes again around any violation that the route step left.
# A second detailed_route in the session of the first stopped with DRT-0053
# (lane-eco-2), so the reroute step starts each of its routing rounds and
# checks as a session of its own (ZSR_ECO_STEP round and check).
set step $::env(ZSR_ECO_STEP)
set script [file normalize [info script]]

# A report names the nets and the box of each violation, in microns. With
# check set, only shorts and violations against a cell are read.
proc violation_nets {report {check 0}} {
  set nets [dict create]
  set boxes {}
  set count 0
  if {![file exists $report]} {
    error "eco: no report $report"
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$check && ![string match "*Short" $type] && ![string match "*inst:*" $sources]} {
        continue
      }
      incr count
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  return [list $count [dict keys $nets] $boxes]
}

# The router's own count after a round misses violations against held
# nets and cells, which it takes as fixed shapes: in eco1-4 it reported
# none, while the routed lane still had a via of a freed net on a held
# net's wire and held wires across new cells. Every round is therefore
# checked afresh, in a session of its own, and the check's shorts and
# violations against cells count with the router's. The check's other
# violations also flag the signed-off lane, so they are left to sign-off.
proc round_violations {round} {
  lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc_$round.rpt] count nets boxes
  lassign [violation_nets $::env(REPORTS_DIR)/5_route_check_$round.rpt 1] checked checked_nets checked_boxes
  return [list [expr {$count + $checked}] [lsort -unique [concat $nets $checked_nets]] [concat $boxes $checked_boxes] $checked]
}

# A round that routes every signal net again runs on the detailed route's
# own thread count (ZSR_ECO_WHOLE_CORES): on four threads the stream unit's
# would have taken about three hours, on twelve it took 49 minutes
# (stream-eco-26).
proc run_session {step round margin from} {
  set ::env(ZSR_ECO_STEP) $step
  set ::env(ZSR_ECO_ROUND) $round
  set ::env(ZSR_ECO_MARGIN) $margin
  set ::env(ZSR_ECO_FROM) $from
  set threads $::env(NUM_CORES)
  if {$margin eq "all" && [info exists ::env(ZSR_ECO_WHOLE_CORES)]} {
    set threads $::env(ZSR_ECO_WHOLE_CORES)
  }
  set started [clock seconds]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $::script \
    >& $::env(LOG_DIR)/5_eco_${step}$round.log
  return [expr {[clock seconds] - $started}]
}

# reroute rounds
# Each round starts from the round with the fewest violations so far and
# frees the nets named in its violations and every held net whose wires
# pass within a margin of them; the margin widens from round to round. The
# rounds end at a round without violations, or once they have routed for
# 45 minutes, the margins are used up, or a round ends with more
# violations than the one it started from. The step then ends on its round
# with the fewest violations, when they are at most ZSR_ECO_LEFT (the
# sign-off's routing check judges them): the lane's second round left 2
# violations after 92 minutes, a third round freed 353 nets for them and
# rose to 239 (lane-eco-17). With more left, a last round routes every
# signal net of the partition again from its guides, with placement and
# clock tree kept: the stream unit's second round went from 15 violations
# to 139 and 3,216 once checked, and its whole-unit round ended at none
# (stream-eco-26). ZSR_ECO_RESUME continues a stopped step from the
# database of the round that it names.
if {$step eq "reroute"} {
  set margins {1.0 2.0 4.0}
  set budget 2700
  set left 10
  if {[info exists ::env(ZSR_ECO_LEFT)]} {
    set left $::env(ZSR_ECO_LEFT)
  }
  set routing 0
  set round 1
  set margin ""
  set best ""
  set best_count ""
  set from 0
  if {[info exists ::env(ZSR_ECO_RESUME)]} {
    set round $::env(ZSR_ECO_RESUME)
    set from [expr {$round - 1}]
  }
  while 1 {
    set seconds [run_session check $round "" $from]
    lassign [round_violations $round] count nets boxes shorts
    log_step "round $round checked in $seconds s: $count violations ($shorts found by the check) on [llength $nets] nets"
    if {$margin eq "all"} {
      set best $round
      set best_count $count
      break
    }
    set diverged [expr {$best ne "" && $count > $best_count}]
    if {$best eq "" || $count <= $best_count} {
      set best $round
      set best_count $count
    }
    if {$count == 0} {
      break
    }
    incr round
    set margin [lindex $margins [expr {$round - 2}]]
    if {$margin eq "" || $routing >= $budget || $diverged} {
      if {$best_count <= $left} {
        log_step "rounds end: round $best has the fewest violations, $best_count (at most $left are left to sign-off)"
        break
      }
      set margin all
    }
    set from $best
    log_step "round $round: margin $margin um, from round $from"
    set seconds [run_session round $round $margin $from]
    incr routing $seconds
    lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc_$round.rpt] count
    log_step "round $round routed in $seconds s: $count violations reported by the router"
  }
  set round $best
  set count $best_count
  load_design 5_eco_round$round.odb 5_eco_edit.sdc
} elseif {$step eq "edit"} {
  load_design routed.odb routed.sdc
} elseif {$step eq "route"} {
  load_design 5_eco_edit.odb 5_eco_edit.sdc
} elseif {$step eq "check"} {
  load_design 5_eco_round$::env(ZSR_ECO_ROUND).odb 5_eco_edit.sdc
} else {
  load_design 5_eco_round$::env(ZSR_ECO_FROM).odb 5_eco_edit.sdc
}
set block [ord::get_db_block]

if {$step eq "edit"} {
  # Scan flops are barred from synthesis, which must not add flops, but an
  # existing one may be sized or change threshold here.
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */SDFH*]

  # parasitics and constraints
  # The port budgets count from the mean clock arrival, which the constraints
  # measure as they are read, so the parasitics are read before them. They
  # are read again after them, since a later set_load misses the net models
  # that the first reading left.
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

  proc report_state {stage} {
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      log_step [format "%-7s %-4s setup %7.2f ps (tns %8.2f), hold %7.2f ps (tns %8.2f)" $stage $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    log_step "$stage slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
  }
  report_state routed

  # starting point
  # Every instance and net is recorded, so that the nets whose pins changed
  # or moved can be found once the repairs are legalized.
  remove_fillers
  set before_inst [dict create]
  foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  set before_net [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before_net [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental

  # The resizer estimates each net that it changes from placement and keeps
  # the extracted parasitics of every other net.
  est::set_parasitics_src placement

  # electrical
  # The repair works on the extracted parasitics of the routed nets, with a
  # 10% margin, but it judges a net from its own estimate, which can come
  # short of the extraction by 15%: it leaves a buffer of the largest size
  # with 78 loads at 0.331 ns of slew at FF (23 pins), which it finds within
  # the limit. A net that it changes is routed again, and fanout buffers of
  # 40 loads repaired to 0.29 ns reached 0.3285 ns at SS once extracted
  # (signoff-lane-13). A fanout limit of 40 over the whole lane added 751
  # buffers and took setup to -278 ps before the timing repair
  # (lane-eco-17). So the nets still over the limit, and the nets that the
  # repair changed whose estimate is over 80% of the limit, are repaired
  # again, alone, with a 20% margin and a fanout limit of 40; every other
  # net is held.
  proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }
  proc changed_nets {} {
    upvar #0 before_net before_net before_inst before_inst
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      set name [$net getName]
      set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
      if {!$changed} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          set inst [$driver getInst]
          set old [dict get $before_inst [$inst getName]]
          set changed [expr {[lindex $old 0] ne [[$inst getMaster] getName]}]
        }
      }
      if {$changed} {
        lappend nets $name
      }
    }
    return $nets
  }
  # the nets of the pins over their slew limit, read from the report
  proc slew_violation_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    set count 0
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        incr count
        lappend nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      }
    }
    if {$count != [sta::max_slew_violation_count]} {
      error "eco: $count slew violations read from the report, [sta::max_slew_violation_count] counted"
    }
    return [lsort -unique $nets]
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  report_state design
  # the liberty's default limit, the same for every pin of the kit's cells
  set slew_limit [sta::max_slew_check_limit]
  if {$slew_limit >= 1e29} {
    error "eco: no slew limit found"
  }
  set at_risk [dict create]
  foreach name [slew_violation_nets] {
    dict set at_risk $name over
  }
  foreach name [changed_nets] {
    set net [get_nets -quiet $name]
    if {$net ne "" && ![dict exists $at_risk $name] && [worst_load_slew $net] > 0.8 * $slew_limit} {
      dict set at_risk $name changed
    }
  }
  log_step "[dict size $at_risk] nets over the slew limit ($slew_limit) or changed and over 80% of it"
  if {[dict size $at_risk]} {
    set held_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $at_risk [$net getName]]} {
        lappend held_nets $net
      }
    }
    dict for {name why} $at_risk {
      log_step [format "%s (%s): %d loads, worst load slew %.1f ps" $name $why \
        [llength [get_pins -of_objects [get_nets $name] -filter "direction==input"]] [worst_load_slew [get_nets $name]]]
    }
    foreach net $held_nets {
      $net setDoNotTouch 1
    }
    set_max_fanout 40 [current_design]
    repair_design -slew_margin 20 -cap_margin 10 -verbose
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    report_state design
  }
  # The repair judges a net that it does not change from its own estimate of
  # the wire, which a routed detour can exceed: stream-eco-30 left a BUFx5
  # whose 125 um wire gave its far load 331.6 ps of slew on the extraction,
  # which the repair estimated within the limit. With ZSR_ECO_SPLIT_LEFT
  # set, each net still over the limit gets a buffer halfway from its
  # driver to its farthest load over the limit, driving the loads beyond
  # half that distance. The lane's stage and the stream unit's first two
  # passes run without it.
  if {[info exists ::env(ZSR_ECO_SPLIT_LEFT)] && $::env(ZSR_ECO_SPLIT_LEFT)} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set split 0
    foreach name [slew_violation_nets] {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        log_step "$name: over the slew limit with no instance driver, left"
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set far ""
      set far_distance 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[get_property [get_pins $pin] slew_max] <= $slew_limit} { continue }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance >= $far_distance} {
          set far_distance $distance
          set far [list $x $y]
        }
      }
      if {$far eq ""} {
        log_step "$name: over the slew limit at no input pin, left"
        continue
      }
      lassign $far far_x far_y
      set mid_x [expr {($driver_x + $far_x) / 2}]
      set mid_y [expr {($driver_y + $far_y) / 2}]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance / 2} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      log_step [format "%s: %d loads beyond %.1f um behind a buffer at (%.1f, %.1f), worst load slew %.1f ps" \
        $name [llength $loads] [expr {$far_distance / 2 / $dbu}] [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}] \
        [worst_load_slew [get_nets $name]]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
        -location [list [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]] \
        -buffer_name split_slew -net_name split_slew
      incr split
    }
    log_step "$split nets over the slew limit split"
    report_state design
  }
  set worst 0.0
  foreach name [changed_nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set worst [expr {max($worst, [worst_load_slew $net])}]
    }
  }
  log_step [format "worst load slew of the changed nets: %.1f ps" $worst]

  # clock pins
  # The typical corner's limit is held at the slow corner, where clock slews
  # are larger. A register on a trunk net, far from its driver, moves to the
  # nearest leaf buffer of that trunk; on a leaf net, the leaf buffer is
  # made larger.
  set clock_limit 60.0
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_limit} {
      lappend clock_pins [sta::sta_to_db_pin $pin]
    }
  }
  log_step "[llength $clock_pins] register clock pins over $clock_limit ps"
  # a leaf buffer is sized once, however many of its pins are over
  set sized [dict create]
  foreach iterm $clock_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set leaf ""
    set leaf_distance 1e18
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} { continue }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $leaf_distance} {
        set leaf_distance $distance
        set leaf [[$buffer getFirstOutput] getNet]
      }
    }
    if {$leaf ne ""} {
      $iterm disconnect
      $iterm connect $leaf
      log_step "$name moved from [$net getName] to [$leaf getName]"
    } elseif {[dict exists $sized [$net getName]]} {
      log_step "$name: leaf buffer of [$net getName] already sized"
    } else {
      dict set sized [$net getName] 1
      set driver [[$net getFirstOutput] getInst]
      set larger [dict get {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
        [[$driver getMaster] getName]]
      replace_cell [$driver getName] $larger
      log_step "$name: leaf buffer [$driver getName] sized to $larger"
    }
  }
  report_state clocks

  # Arrivals are the mean of the early and the late arrival at the slow
  # corner, as the sign-off command's mean clock arrival takes them: the
  # late arrival alone is 5% longer under the late derate, about 20 ps at
  # a partition's pin.
  # With optional set, a pin that clk does not reach (the top's APB
  # registers, on pclk) gives an empty arrival instead of an error.
  proc mid_arrival {pin_name {optional 0}} {
    # the arrival property brings the search up to date at the pin first
    get_property [get_pins $pin_name] arrival_max_rise
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    if {![dict exists $arrivals clk slow]} {
      if {$optional} { return "" }
      error "eco: no slow arrival of clk at $pin_name"
    }
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
  }

  # partition clock balance (the top)
  # The top's clock step balances the partitions on estimated parasitics.
  # Routed, the top's register tree came 84 ps and the stream unit's pin
  # 51 ps earlier than estimated, so that the stream unit's registers were
  # clocked 45.4 ps after the top's at SS (top-route-10). On the routed
  # parasitics, each partition (its pin's arrival plus the mean register
  # arrival that its slow view carries) that comes later than the top's
  # mean by more than half a tree buffer moves the first buffer of its
  # route up the path from the port, to the node whose arrival is earlier
  # by about as much. A partition that comes early is left: in a trial on
  # top-route-10, a buffer ahead of a lane's pin buffer moved its
  # registers by 1.4 ps on one lane and 38.1 ps on another, since the nets
  # that it changes are estimated, not extracted.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match zsr_* [[$inst getMaster] getName]]} { lappend partitions $inst }
  }
  if {[llength $partitions]} {
    proc partition_latency {inst} {
      set path [file join $::env(ZSR_VIEWS) [[$inst getMaster] getName]_slow.clock]
      set channel [open $path]
      set text [read $channel]
      close $channel
      if {![regexp {mean_clock_arrival (-?[0-9.]+)} $text -> inside]} {
        error "eco: $path gives no mean_clock_arrival"
      }
      return [expr {[mid_arrival [$inst getName]/clk] + $inside}]
    }
    set target [mean_clock_arrival clk slow]
    set tree_buffer [$block findInst delaybuf_0_clk]
    if {$tree_buffer eq "NULL"} { error "eco: no delaybuf_0_clk to measure a tree buffer by" }
    set step [expr {[mid_arrival delaybuf_0_clk/Y] - [mid_arrival delaybuf_0_clk/A]}]
    foreach inst $partitions {
      set name [$inst getName]
      set late [expr {[partition_latency $inst] - $target}]
      log_step [format "%s: registers %.1f ps from the top's mean (%.1f ps), a tree buffer %.1f ps" $name \
        [expr {[sta::time_ui_sta $late] * 1e12}] [expr {[sta::time_ui_sta $target] * 1e12}] \
        [expr {[sta::time_ui_sta $step] * 1e12}]]
      if {$late >= $step / 2.0} {
        set first [[[$inst findITerm clk] getNet] getFirstOutput]
        set first [$first getInst]
        while {1} {
          set driver [[[$first findITerm A] getNet] getFirstOutput]
          if {$driver eq "NULL" || ![string match "clkbuf_route_${name}_*" [[$driver getInst] getName]]} { break }
          set first [$driver getInst]
        }
        set input [$first findITerm A]
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set from [mid_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set best $net
        set best_error $late
        while {$driver ne "NULL"} {
          set up [[[$driver getInst] findITerm A] getNet]
          set driver [$up getFirstOutput]
          if {$driver eq "NULL"} {
            set arrival 0.0
          } else {
            set arrival [mid_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
          }
          set error [expr {abs($late - ($from - $arrival))}]
          if {$error < $best_error} {
            set best $up
            set best_error $error
          }
        }
        if {$best ne $net} {
          $input disconnect
          $input connect $best
          log_step "$name: route moved up from [$net getName] to [$best getName]"
        }
      }
    }
    foreach inst $partitions {
      log_step [format "%s: registers %.1f ps from the top's mean after the balance" [$inst getName] \
        [expr {[sta::time_ui_sta [expr {[partition_latency $inst] - [mean_clock_arrival clk slow]}]] * 1e12}]]
    }

    # The port budgets count from the mean arrival, but at SS the late
    # derate makes the launch from a port later than the mean and the early
    # derate makes a partition's pin earlier, by about 40 ps over the top's
    # 0.4 ns of tree ahead of a pin, which no budget covers: in
    # signoff-top-4 the inputs that run straight from a port to a partition
    # missed setup by up to 10.5 ps (lane 0, clocked 27.5 ps before the
    # top's registers; the stream unit 9.5 ps, 3.6 ps after them), while the
    # partitions' outputs kept 61.7 ps and more. So a partition whose
    # inputs miss setup by the slack margin at SS is clocked later, a tree
    # buffer at a time, each beside its pin buffer, where the nets that it
    # changes are a few um long and their estimate holds. It stops at a
    # pass, or before its outputs' setup slack at SS or its inputs' hold
    # slack falls under the margins.
    proc partition_slacks {inst} {
      set in_setup 1e30
      set in_hold 1e30
      set out_setup 1e30
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} { continue }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [string match "scan_*" [[$iterm getMTerm] getName]]} { continue }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[$iterm isInputSignal]} {
          if {$setup ne "INF" && $setup < $in_setup} { set in_setup $setup }
          if {$hold ne "INF" && $hold < $in_hold} { set in_hold $hold }
        } elseif {[$iterm isOutputSignal]} {
          if {$setup ne "INF" && $setup < $out_setup} { set out_setup $setup }
        }
      }
      return [list $in_setup $in_hold $out_setup]
    }
    set setup_margin [sta::time_sta_ui 5e-12]
    set pad_hold_margin [sta::time_sta_ui [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]]
    set all_pads 0
    foreach inst $partitions {
      set name [$inst getName]
      set pads 0
      while {1} {
        lassign [partition_slacks $inst] in_setup in_hold out_setup
        log_step [format "%s: inputs' setup %.1f ps, hold %.1f ps, outputs' setup %.1f ps, %d pad buffers" $name \
          [expr {[sta::time_ui_sta $in_setup] * 1e12}] [expr {[sta::time_ui_sta $in_hold] * 1e12}] \
          [expr {[sta::time_ui_sta $out_setup] * 1e12}] $pads]
        if {$in_setup >= $setup_margin || $pads >= 3} { break }
        if {$out_setup - $step < $setup_margin || $in_hold - $step < $pad_hold_margin} { break }
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets [[[$inst findITerm clk] getNet] getName]] \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name clkbuf_ecopad_$name -net_name clknet_ecopad_$name
        incr pads
        incr all_pads
      }
    }
    # After the pads the incremental search crashed in the hold repair
    # (signal 11 in its arrival search, on top-route-13), so the delays are
    # found again from the start.
    if {$all_pads} {
      sta::delays_invalid
    }
    report_state balance
  }

  # port registers
  # A port register clocked further from the mean register arrival than 5%
  # of the period less 5 ps, at the slow corner, moves to the leaf within
  # 20 um, under the same clock source, whose arrival is closest to the
  # mean; a leaf takes at most eight such registers, since a trial moved
  # over a hundred onto one leaf of the stream unit. The lane's routed tree
  # left one port register 48.1 ps early against 46.85 (signoff-lane-12).
  proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return [$net getName] }
      set cell [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $cell]} { return [$net getName] }
      set up [[[$driver getInst] findITerm A] getNet]
      if {$up eq "NULL"} { return [$net getName] }
      set net $up
    }
    return [$net getName]
  }
  set mean [mean_clock_arrival clk slow]
  set skew_limit [expr {0.05 * [get_property [get_clocks clk] period] - [sta::time_sta_ui 5e-12]}]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set port_file $::env(RESULTS_DIR)/port_registers.txt
  set moved_registers 0
  if {![file exists $port_file]} {
    log_step "no list of port registers, so no port register moves"
  } else {
    set channel [open $port_file]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    # The flow's list holds the registers next to a port. Sign-off counts
    # every register on a port path, through logic too (1,543 in the lane
    # against 832 listed; the lane's early register of signoff-lane-12 was
    # not listed; the reset port reaches it), so the registers at the end
    # of an input port's timed paths, scan pins aside, and the registers in
    # an output port's fan-in cone (up to 256) are added.
    set listed [dict create]
    foreach name $names { dict set listed $name 1 }
    # At the top the registers beside the partitions are clocked with the
    # partition pins on purpose (the lane stages, the reset stages), and a
    # trial on top-route-10 moved two lane-stage registers onto the top's
    # tree and delayed two lanes' pins by three buffers (hold -57.4 ps), so
    # no port register moves there and no branch is delayed.
    set at_top [expr {[llength $partitions] > 0}]
    if {$at_top} {
      log_step "top: port registers stay on their clock nets"
      set names {}
    }
    set clock_ports {}
    foreach source [get_property [get_clocks clk] sources] { lappend clock_ports [get_full_name $source] }
    proc cone_registers {bterm} {
      set registers {}
      set seen [dict create]
      set nets [list [$bterm getNet]]
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      while {[llength $nets] > 0 && [dict size $seen] < 4000} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]]} { continue }
          dict set seen [$inst getName] 1
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDFH|DFFHQN)} $master]} {
            lappend registers [$inst getName]
            if {[llength $registers] > 256} { return $registers }
            continue
          }
          if {[[$inst getMaster] isBlock] || [string match ICG* $master]} { continue }
          foreach other [$inst getITerms] {
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
      return $registers
    }
    set added 0
    foreach bterm [expr {$at_top ? {} : [$block getBTerms]}] {
      if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} { continue }
      if {[$bterm getSigType] ne "SIGNAL"} { continue }
      if {[$bterm getIoType] eq "INPUT"} {
        set registers {}
        foreach path [find_timing_paths -from [get_ports [$bterm getName]] -path_delay max \
                        -group_path_count 20000 -endpoint_path_count 1] {
          set pin [get_property $path endpoint]
          if {[get_property $pin is_port] || [lsearch -exact {SE SI} [get_property $pin lib_pin_name]] >= 0} { continue }
          set cell [get_cells -of_objects $pin]
          if {![regexp {^(SDFH|DFFHQN)} [get_property $cell ref_name]]} { continue }
          lappend registers [get_full_name $cell]
        }
      } else {
        set registers [cone_registers $bterm]
      }
      if {[$bterm getIoType] ne "INPUT" && [llength $registers] > 256} { continue }
      foreach inst_name $registers {
        if {[dict exists $listed $inst_name]} { continue }
        dict set listed $inst_name 1
        lappend names $inst_name
        incr added
      }
    }
    log_step "[llength $names] port registers ($added found on port paths beyond the flow's list)"
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
      set sink ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set sink $iterm; break }
      }
      if {$sink eq ""} { continue }
      lassign [[$driver getInst] getLocation] x y
      set leaf_arrival [mid_arrival [[$sink getInst] getName]/CLK 1]
      if {$leaf_arrival eq ""} { continue }
      lappend leaves [list $net $x $y $leaf_arrival [clock_source $net]]
    }
    set early_leaves [dict create]
    set taken [dict create]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} { continue }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      set arrival [mid_arrival $name/CLK 1]
      if {$arrival eq ""} { continue }
      if {abs($arrival - $mean) <= $skew_limit} { continue }
      set source [clock_source [$iterm getNet]]
      lassign [$inst getLocation] x y
      set best ""
      set best_error [expr {abs($arrival - $mean)}]
      foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y leaf_arrival leaf_source
        if {$leaf_source ne $source || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} { continue }
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 8} { continue }
        if {abs($leaf_arrival - $mean) < $best_error} {
          set best $net
          set best_error [expr {abs($leaf_arrival - $mean)}]
        }
      }
      if {$best ne "" && $best_error <= $skew_limit} {
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $best
        dict incr taken [$best getName]
        incr moved_registers
        log_step [format "%s: clock %.1f ps from the mean, moved from %s to %s (%.1f ps)" $name \
          [expr {[sta::time_ui_sta [expr {$arrival - $mean}]] * 1e12}] $from [$best getName] [expr {[sta::time_ui_sta $best_error] * 1e12}]]
      } else {
        log_step [format "%s: clock %.1f ps from the mean, no leaf within reach" $name [expr {[sta::time_ui_sta [expr {$arrival - $mean}]] * 1e12}]]
        if {$arrival < $mean && !$at_top} {
          dict lappend early_leaves [[$iterm getNet] getName] $name
        }
      }
    }
    # A port register that comes early with no leaf within reach sits on a
    # branch that is early as a whole (the stream unit's distributor of
    # lane 0, 46 ps early on 24 port registers in stream-route-23). Its
    # leaf buffer then gets tree buffers ahead of it, one at a time, while
    # its earliest port register is still over and no register on the leaf
    # would come later than the mean by the limit.
    dict for {leaf_name registers} $early_leaves {
      set leaf_net [$block findNet $leaf_name]
      set leaf_buffer [[$leaf_net getFirstOutput] getInst]
      if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        log_step "$leaf_name: driven by [[$leaf_buffer getMaster] getName], no buffer added"
        continue
      }
      set sinks {}
      foreach sink [$leaf_net getITerms] {
        if {[$sink isInputSignal]} { lappend sinks [[$sink getInst] getName]/[[$sink getMTerm] getName] }
      }
      for {set n 0} {$n < 3} {incr n} {
        set earliest [tcl::mathfunc::min {*}[lmap r $registers {mid_arrival $r/CLK}]]
        if {$mean - $earliest <= $skew_limit} { break }
        lassign [$leaf_buffer getLocation] x y
        insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins [$leaf_buffer getName]/A] \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name clkbuf_ecoskew -net_name clknet_ecoskew
        set latest [tcl::mathfunc::max {*}[lmap sink $sinks {mid_arrival $sink}]]
        set new_earliest [tcl::mathfunc::min {*}[lmap r $registers {mid_arrival $r/CLK}]]
        if {$latest - $mean > $skew_limit} {
          set added_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
          set upstream [[$added_buffer findITerm A] getNet]
          set buffer_net [[$leaf_buffer findITerm A] getNet]
          [$leaf_buffer findITerm A] disconnect
          [$leaf_buffer findITerm A] connect $upstream
          odb::dbInst_destroy $added_buffer
          odb::dbNet_destroy $buffer_net
          log_step [format "%s: a buffer ahead would take a register %.1f ps late, none added" $leaf_name \
            [expr {[sta::time_ui_sta [expr {$latest - $mean}]] * 1e12}]]
          break
        }
        log_step [format "%s: buffer %d ahead of %s, earliest port register %.1f to %.1f ps from the mean" $leaf_name \
          [expr {$n + 1}] [$leaf_buffer getName] [expr {[sta::time_ui_sta [expr {$earliest - $mean}]] * 1e12}] \
          [expr {[sta::time_ui_sta [expr {$new_earliest - $mean}]] * 1e12}]]
      }
    }
  }
  log_step "$moved_registers port registers moved"
  report_state skew

  # output ports
  # The register of an output port that misses setup is clocked one buffer
  # earlier, from the input net of its leaf buffer, and is put back if that
  # costs the port its hold at either corner.
  # The failing ports are listed before any register moves, since a move
  # leaves the paths found before it stale (a crash in stream-eco-28).
  set failing_ports {}
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -slack_max 0 -group_path_count 100] {
    lappend failing_ports [list [get_full_name [get_property $path endpoint]] \
      [[sta::sta_to_db_pin [get_property $path startpoint]] getInst]]
  }
  set moved_starts [dict create]
  foreach failing $failing_ports {
    lassign $failing port start
    if {[dict exists $moved_starts [$start getName]]} { continue }
    dict set moved_starts [$start getName] 1
    # at the top, a partition's output register lies inside its view
    if {[[$start getMaster] isBlock]} {
      log_step "$port: launched inside [$start getName], left alone"
      continue
    }
    set iterm [$start findITerm CLK]
    set leaf [$iterm getNet]
    set buffer [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      log_step "$port: register on [$leaf getName], which no leaf buffer drives, left alone"
      continue
    }
    set trunk [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $trunk
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0] slack]
    if {$hold < 0} {
      $iterm disconnect
      $iterm connect $leaf
      log_step "$port: register left on [$leaf getName], since its hold would be $hold"
    } else {
      log_step "$port: register moved from [$leaf getName] to [$trunk getName], hold $hold"
    }
  }
  report_state ports

  # timing
  # Setup keeps a margin for the difference between the estimated parasitics
  # of the repaired nets and their extraction after routing: on the lane a
  # repeater with 102 loads that repair_design added was 22.7 ps slower once
  # routed than its estimate (lane-eco-1, with a margin of 5 ps). Hold keeps
  # the partition's own margin, which covers flat timing at the top.
  # Hold repair keeps 5 ps of setup: its buffers sit on short nets beside
  # the pins they delay, and with 25 ps it inserted none on the stream
  # unit's AXI inputs (hold -37.9 ps left of -48.1 ps, stream-eco-2).
  set setup_margin 25
  # Removing a buffer merges two routed nets, and incremental global
  # routing then stopped on the merged net (GRT-0703, stream-eco-21).
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

  # hold cells on setup paths
  # The setup repair neither removes nor shrinks the flow's hold cells: at
  # the top three raster inputs missed setup by 6.3 ps behind three HB4
  # cells each (signoff-top-3). A hold cell on a failing setup path takes
  # the fastest smaller delay cell that keeps every path through it within
  # the hold margin.
  set hold_margin [sta::time_sta_ui [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]]
  set hold_cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} { continue }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^HB[2-4]xp67_} $master]} {
        dict set hold_cells [get_full_name $pin] $master
      }
    }
  }
  set shrunk 0
  dict for {pin_name master} $hold_cells {
    regexp {^HB([2-4])xp67(_ASAP7_75t_.*)$} $master -> size vt
    set name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
    set setup [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $pin_name]] 0] slack]
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      replace_cell $name HB${smaller}xp67$vt
      set hold [get_property [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name]] 0] slack]
      set faster [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $pin_name]] 0] slack]
      if {$hold >= $hold_margin && $faster > $setup} {
        incr shrunk
        log_step [format "%s: %s to HB%dxp67, setup %.1f to %.1f ps, hold %.1f ps" $name $master $smaller \
          [expr {[sta::time_ui_sta $setup] * 1e12}] [expr {[sta::time_ui_sta $faster] * 1e12}] \
          [expr {[sta::time_ui_sta $hold] * 1e12}]]
        break
      }
      replace_cell $name $master
    }
  }
  log_step "$shrunk hold cells made smaller"
  repair_timing -hold -setup_margin 5 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # hold endpoints that the repair leaves
  # repair_timing -hold can leave endpoints under the margin (RSZ-0064): in
  # stream-eco-29 it left u_save.u_aw_slice.valid_out at -7.6 ps at FF,
  # from axi_awready, with 93 ps of setup slack on the same pin. Each
  # register pin still under the hold margin gets a delay cell of its own
  # in front of it: the smallest of HB1 to HB4 that brings its hold to the
  # margin with setup slack of at least 5 ps, else the largest that keeps
  # that setup slack, else none.
  set setup_floor [sta::time_sta_ui 5e-12]
  set left_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    # a partition's or a memory's own pin is left to the repair (the top's
    # nets that run straight to a partition pin take no cell)
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { continue }
    lappend left_pins [get_full_name $pin]
  }
  set hold_added 0
  foreach pin_name [lsort -unique $left_pins] {
    set pin [get_pins $pin_name]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$hold >= $hold_margin} { continue }
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    set name eco_hold_[incr hold_added]
    if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net} message]} {
      incr hold_added -1
      log_step "$pin_name: no delay cell inserted ($message)"
      continue
    }
    # insert_buffer may append a number to the names that it is given
    set name [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name [$name getName]
    set kept ""
    foreach size {1 2 3 4} {
      replace_cell $name HB${size}xp67_ASAP7_75t_R
      set new_hold [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      set new_setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      if {$new_setup < $setup_floor} { break }
      set kept $size
      if {$new_hold >= $hold_margin} { break }
    }
    if {$kept eq ""} {
      set inst [$block findInst $name]
      set iterm [sta::sta_to_db_pin $pin]
      set buffer_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $old_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffer_net
      incr hold_added -1
      log_step [format "%s: hold %.1f ps, setup %.1f ps, no delay cell keeps setup" $pin_name \
        [expr {[sta::time_ui_sta $hold] * 1e12}] [expr {[sta::time_ui_sta $setup] * 1e12}]]
      continue
    }
    replace_cell $name HB${kept}xp67_ASAP7_75t_R
    set new_hold [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    set new_setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    log_step [format "%s: HB%dxp67 in front, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $pin_name $kept \
      [expr {[sta::time_ui_sta $hold] * 1e12}] [expr {[sta::time_ui_sta $new_hold] * 1e12}] \
      [expr {[sta::time_ui_sta $setup] * 1e12}] [expr {[sta::time_ui_sta $new_setup] * 1e12}]]
  }
  log_step "$hold_added delay cells in front of hold endpoints"
  report_state timing

  # legalization
  # Cells that the repairs left alone are locked, so that only new and
  # resized cells move.
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # changed nets
  set added 0
  set resized 0
  set moved 0
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name]} {
      incr added
    } else {
      lassign [dict get $before_inst $name] master location orient
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net])} {
      dict set changed $name 1
    }
  }
  log_step "$added cells added, $resized resized, $moved moved; [dict size $changed] nets to reroute"
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  # guides
  # Detailed routing assigns tracks afresh to every net with a guide, and the
  # routed database still holds the guides of all nets. Only the nets
  # rerouted here keep theirs: new guides where global routing redid them,
  # the old ones where their pins stayed in the same global routing cells.
  # The other nets keep their guides too, for the route step's second round,
  # and the route step reads the list of nets to reroute from a file.
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    # Global routing drops the wires of every net that it saw change, also
    # where the repairs put a net back as it was, so those are rerouted too.
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set changed [$net getName] 1
    }
    if {![dict exists $changed [$net getName]]} {
      continue
    } elseif {[llength [$net getGuides]]} {
      incr guided
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      error "eco: net [$net getName] is to be rerouted but has no guides"
    }
  }
  log_step "$guided nets with guides to reroute ([dict size $changed] changed)"
  set output [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
  foreach name [lsort [dict keys $changed]] {
    puts "eco: reroute $name"
    puts $output $name
  }
  close $output

  # pin access
  # The access points are found here, with every net still routed, and the
  # route step reads them.
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  log_step "pin access done"

  write_db $::env(RESULTS_DIR)/5_eco_edit.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_edit.sdc
} else {
  # detailed routing
  # The router visits every tile that holds a routed net, which for this
  # partition costs about as much as routing it afresh, and it finds new
  # access points for pins whose wires then no longer meet them (DRT-1231).
  # The nets that keep their wires are therefore held as special nets, with
  # their shapes as special wires, while the changed nets are routed. The
  # router then accesses only the changed nets' pins and meets the held wires
  # as fixed shapes, and each held net gets its own wire back afterwards.
  proc def_wire_shapes {file held} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set shapes [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![string match "NETS *" $line]} {}
    set net ""
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line eq "END NETS"} { break }
      if {[string match "- *" $line]} {
        set name [lindex [split $line] 1]
        set net [expr {[dict exists $held $name] ? [$block findNet $name] : ""}]
        continue
      }
      if {$net eq ""} { continue }
      if {[string match "+ ROUTED *" $line]} {
        set tokens [lrange [regexp -all -inline {\S+} $line] 2 end]
      } elseif {[string match "NEW *" $line]} {
        set tokens [lrange [regexp -all -inline {\S+} $line] 1 end]
      } else {
        continue
      }
      # a segment is as wide as its layer or its net's rule, and TAPER keeps
      # the layer's width
      set layer [$tech findLayer [lindex $tokens 0]]
      set width [$layer getWidth]
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [lindex $tokens 1] ne "TAPER" && [$rule getLayerRule $layer] ne "NULL"} {
        set width [[$rule getLayerRule $layer] getWidth]
      }
      set points {}
      for {set i 1} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        switch -- $token {
          TAPER - ";" {}
          MASK - TAPERRULE { incr i }
          "(" {
            set end [lsearch -start $i $tokens ")"]
            lassign [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]] point_x point_y ext
            set i $end
            if {$point_x ne "*"} { set x $point_x }
            if {$point_y ne "*"} { set y $point_y }
            lappend points [list $x $y [expr {$ext eq "" ? $width / 2 : $ext}]]
          }
          RECT {
            lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
            incr i 6
            dict lappend shapes $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
          }
          default {
            set via [$tech findVia $token]
            if {$via eq "NULL"} { set via [$block findVia $token] }
            if {$via eq "NULL"} { error "eco: via $token of net $name not found" }
            dict lappend shapes $name [list $via $x $y]
          }
        }
      }
      set half [expr {$width / 2}]
      for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] x1 y1 ext1
        lassign [lindex $points $k] x2 y2 ext2
        if {$x1 > $x2 || $y1 > $y2} {
          lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
        }
        if {$y1 == $y2} {
          dict lappend shapes $name [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
        } else {
          dict lappend shapes $name [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
        }
      }
    }
    close $channel
    return $shapes
  }

  proc wire_shapes {nets} {
    write_def $::env(RESULTS_DIR)/5_eco_held.def
    set shapes [def_wire_shapes $::env(RESULTS_DIR)/5_eco_held.def $nets]
    file delete $::env(RESULTS_DIR)/5_eco_held.def
    return $shapes
  }

  # Held nets become special nets with their shapes as special wires, and
  # get their own wires back after routing. Their guides are kept aside,
  # since the router reads a special net's guides too.
  proc hold_nets {held shapes} {
    set block [ord::get_db_block]
    set wires [dict create]
    dict for {name net} $held {
      set wire [$net getWire]
      $wire detach
      dict set wires $name [list $wire [$wire length]]
      save_guides $net
      $net clearGuides
      $net setSpecial
      set swire [odb::dbSWire_create $net ROUTED]
      if {[dict exists $shapes $name]} {
        foreach shape [dict get $shapes $name] {
          odb::dbSBox_create $swire {*}$shape COREWIRE
        }
      }
    }
    return $wires
  }

  proc release_nets {wires} {
    set block [ord::get_db_block]
    dict for {name entry} $wires {
      lassign $entry wire length
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
      if {[$wire length] != $length} {
        error "eco: held net $name came back [expr {$length - [$wire length]}] dbu shorter"
      }
    }
  }

  set ::saved_guides [dict create]
  proc save_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set ::saved_guides [$net getName] $guides
    }
  }

  proc restore_guides {net} {
    $net clearGuides
    foreach guide [dict get $::saved_guides [$net getName]] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
  }

  # On the lane the router's first stubborn-tiles pass (its seventh) grew
  # to 49 GB, with 95 violations left against held nets after its fourth,
  # and was killed for memory twice (lane-eco-14, lane-eco-15). The lane's
  # rounds therefore end after six passes; the violations that they leave
  # are the next round's, with the held nets beside them freed.
  proc route_round {round iterations} {
    if {$::env(DESIGN_NAME) eq "zsr_lane"} {
      set iterations [expr {min($iterations, 6)}]
    }
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$round.rpt \
      -output_maze $::env(RESULTS_DIR)/maze.log -no_pin_access -drc_report_iter_step 1 -verbose 1 \
      -droute_end_iter $iterations]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    detailed_route {*}$route_args
    lassign [violation_nets $::env(REPORTS_DIR)/5_route_drc_$round.rpt] count nets
    log_step "routing round $round done: $count violations on [llength $nets] nets"
    return [list $count $nets]
  }

  if {$step eq "route"} {
    # first round: the changed nets, all others held
    set channel [open $::env(RESULTS_DIR)/5_eco_changed.txt]
    set changed [dict create]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name ne ""} { dict set changed $name 1 }
    }
    close $channel
    set held [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
      if {[$net getWire] ne "NULL"} {
        dict set held [$net getName] $net
      }
    }
    set wires [hold_nets $held [wire_shapes $held]]
    log_step "[dict size $changed] nets to route, [dict size $held] held"
    # In lane-eco-1 the router was down to one violation after its fifth
    # pass and spent 55 more on it, a short against a held net that it may
    # not move; the first round therefore ends after 12 passes.
    lassign [route_round 1 12] count nets
    release_nets $wires
    # the held nets get their guides back for the reroute rounds
    dict for {name net} $held {
      if {[dict exists $::saved_guides $name]} {
        restore_guides $net
      }
    }
    log_step "held nets released with their wires and guides unchanged"
    set output [open $::env(RESULTS_DIR)/5_eco_violations.txt w]
    foreach name $nets {
      puts $output $name
    }
    close $output
    write_db $::env(RESULTS_DIR)/5_eco_round1.odb
    log_step "$count routing violations on [llength $nets] nets left to the reroute step"
  } elseif {$step eq "check"} {
    # The check of the whole lane took 25 GB and was stopped for memory, so
    # it covers the violations of this round and of the round that it
    # started from, with 20 um around each, and sign-off checks the rest.
    set round $::env(ZSR_ECO_ROUND)
    # A round that routed every signal net again from its guides kept no
    # wire of the round before, so only its own violations are checked:
    # after the stream unit's second round the earlier boxes numbered over
    # 3,000, at about 20 s each (stream-eco-26).
    set whole 0
    set log [file join $::env(LOG_DIR) 5_eco_round$round.log]
    if {[file exists $log]} {
      set channel [open $log]
      set whole [regexp {nets freed \(margin all\)} [read $channel]]
      close $channel
    }
    set reports [list $::env(REPORTS_DIR)/5_route_drc_$round.rpt]
    set from $::env(ZSR_ECO_FROM)
    if {!$whole} {
      lappend reports $::env(REPORTS_DIR)/5_route_drc_$from.rpt
    }
    set boxes {}
    foreach report $reports {
      if {[file exists $report]} {
        lappend boxes {*}[lindex [violation_nets $report] 2]
      }
    }
    set report $::env(REPORTS_DIR)/5_route_check_$from.rpt
    if {!$whole && [file exists $report]} {
      lappend boxes {*}[lindex [violation_nets $report 1] 2]
    }
    if {$whole} {
      log_step "round $round routed every signal net again: only its own violations are checked"
    }
    set output $::env(REPORTS_DIR)/5_route_check_$round.rpt
    # One region a violation: the stream unit's violations lay across the
    # die, and a check of the box around all of them was stopped for
    # memory at 43.8 GB (stream-eco-24).
    # Regions that overlap are checked as one box around them: ECO 1's
    # 182 violations beside the compressor made as many regions of 40 um,
    # nearly all overlapping, at about 45 s each.
    if {[llength $boxes]} {
      set units [$block getDbUnitsPerMicron]
      set die [$block getDieArea]
      set regions {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend regions [list [expr {max([$die xMin], round(($x1 - 20) * $units))}] [expr {max([$die yMin], round(($y1 - 20) * $units))}] \
          [expr {min([$die xMax], round(($x2 + 20) * $units))}] [expr {min([$die yMax], round(($y2 + 20) * $units))}]]
      }
      # A region grows to at most 60 um a side: the lane's 95 violations of
      # lane-eco-16 merged into one region over the whole lane, whose check
      # was killed by the kernel at 48 GB.
      set largest [expr {60 * $units}]
      set merged 1
      while {$merged} {
        set merged 0
        set kept {}
        foreach region $regions {
          lassign $region x1 y1 x2 y2
          set joined 0
          for {set k 0} {$k < [llength $kept]} {incr k} {
            lassign [lindex $kept $k] a1 b1 a2 b2
            if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1
                && max($x2, $a2) - min($x1, $a1) <= $largest && max($y2, $b2) - min($y1, $b1) <= $largest} {
              lset kept $k [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
              set joined 1
              set merged 1
              break
            }
          }
          if {!$joined} {
            lappend kept $region
          }
        }
        set regions $kept
      }
      log_step "round $round: [llength $boxes] violation boxes in [llength $regions] regions"
      set parts {}
      foreach region $regions {
        set part $output.[llength $parts]
        drt::check_drc -box $region -output_file $part
        lappend parts $region
        log_step "round $round checked in ($region)"
      }
      set channel [open $output w]
      for {set k 0} {$k < [llength $parts]} {incr k} {
        if {![file exists $output.$k]} { continue }
        set part [open $output.$k]
        puts -nonewline $channel [read $part]
        close $part
        file delete $output.$k
      }
      close $channel
    } else {
      close [open $output w]
      log_step "round $round has no violations to check around"
    }
  } elseif {$step eq "round"} {
    set round $::env(ZSR_ECO_ROUND)
    set margin $::env(ZSR_ECO_MARGIN)
    lassign [round_violations $::env(ZSR_ECO_FROM)] count named boxes
    set routed [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed [$net getName] $net
      }
    }

    # nets to free
    set free [dict create]
    if {$margin eq "all"} {
      set free $routed
      set passes 64
    } else {
      set shapes [wire_shapes $routed]
      foreach name $named {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set free $name $net
        }
      }
      set units [$block getDbUnitsPerMicron]
      set near {}
      set region {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box [list [expr {round(($x1 - $margin) * $units)}] [expr {round(($y1 - $margin) * $units)}] \
          [expr {round(($x2 + $margin) * $units)}] [expr {round(($y2 + $margin) * $units)}]]
        lappend near $box
        if {$region eq ""} {
          set region $box
        } else {
          lassign $region left bottom right top
          set region [list [expr {min($left, [lindex $box 0])}] [expr {min($bottom, [lindex $box 1])}] \
            [expr {max($right, [lindex $box 2])}] [expr {max($top, [lindex $box 3])}]]
        }
      }
      lassign $region region_left region_bottom region_right region_top
      dict for {name net_shapes} $shapes {
        if {[dict exists $free $name]} { continue }
        foreach shape $net_shapes {
          if {[llength $shape] == 3} {
            lassign $shape via x1 y1
            set x2 $x1
            set y2 $y1
          } else {
            lassign $shape layer x1 y1 x2 y2
          }
          if {$x1 > $region_right || $x2 < $region_left || $y1 > $region_top || $y2 < $region_bottom} {
            continue
          }
          set hit 0
          foreach box $near {
            lassign $box left bottom right top
            if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
              set hit 1
              break
            }
          }
          if {$hit} {
            dict set free $name [dict get $routed $name]
            break
          }
        }
      }
      set passes 12
    }
    dict for {name net} $free {
      if {![llength [$net getGuides]]} {
        log_step "$name has no guides and stays as it is"
        dict unset free $name
      }
    }

    set held [dict create]
    dict for {name net} $routed {
      if {![dict exists $free $name]} {
        dict set held $name $net
      }
    }
    if {$margin eq "all"} {
      set shapes [wire_shapes $held]
    }
    set wires [hold_nets $held $shapes]
    dict for {name net} $free {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    log_step "round $round: [llength $named] nets named in $count violations,\
  [dict size $free] nets freed (margin $margin), [dict size $held] held"
    lassign [route_round $round $passes] count nets
    release_nets $wires
    dict for {name net} $held {
      if {[dict exists $::saved_guides $name]} {
        restore_guides $net
      }
    }
    log_step "held nets released with their wires and guides unchanged"
    write_db $::env(RESULTS_DIR)/5_eco_round$round.odb
  } else {
    # A violation left is not an error of the stage: sign-off's routing check
    # reports it.
    log_step "$count routing violations left after round $round"

    # The kit has no antenna rules, so a violation here is an error of the
    # flow and stops it.
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
    if {$antennas > 0} {
      error "eco: $antennas nets break antenna rules"
    }
    if {![design_is_routed]} {
      error "eco: the design has unrouted nets"
    }

    # fill and supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    log_step "done"

    write_db $::env(RESULTS_DIR)/5_route.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  }
}
