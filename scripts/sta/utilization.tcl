source [file join [file dirname [info script]] common.tcl]
set check utilization

# Starting utilization of the partitions from the specification. The core
# must not be larger than planned, so the placed cells and macros over the
# core may not fall more than a point below it. The top has no target.
set starting {zsr_lane 46.0 zsr_stream 50.0}
set channel_min 8.0
set channel_max 12.0
set band_period 5.4
# The floorplan chapter's channel between the reorder buffer's two macro
# pairs (Floorplan and clocking, Macros): 30 um, so that the inner pin edges
# face rows of their own. This check held 16 um, the channel of the stream
# unit's first placement, which the flow had already widened.
set reorder_channel 30.0
set tolerance 0.5
# the top's outline (requirements, floorplan: about 4:1)
set ratio_min 3.8
set ratio_max 4.2

proc die_area_goal {level} {
  set file [open signoff/$level.limits.toml]
  set limits [read $file]
  close $file
  set goal ""
  regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> goal
  return $goal
}

proc macro_boxes {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 1 $boxes]
}

# gaps along x between boxes sorted by their west edge
proc x_gaps {boxes dbu} {
  set gaps {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lappend gaps [list [lindex $west 0] [lindex $east 0] [expr {double([lindex $east 1] - [lindex $west 3]) / $dbu}]]
  }
  return $gaps
}

run_check $check {
  set failures {}
  set figures {}
  note [format "%-12s %12s %12s %12s %12s %12s %10s %10s %10s" level "core (um2)" "macros" "logic" "tap" "fill+decap" \
    "planned" "logic" "with fill"]
  set blocks {}
  foreach level $levels {
    set block [open_block $level]
    dict set blocks $level $block
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set areas {macro 0.0 logic 0.0 tap 0.0 fill 0.0}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set class [cell_class $master]
      set size [expr {double([$master getWidth]) * [$master getHeight]}]
      if {$class eq "macro"} {
        # the part of a macro inside the core
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set size [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
      } elseif {$class eq "physical"} {
        set class [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] ? "tap" : "fill"}]
      }
      dict set areas $class [expr {[dict get $areas $class] + $size}]
    }
    set free [expr {$core_area - [dict get $areas macro]}]
    set planned [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
    set logic [expr {100.0 * [dict get $areas logic] / $free}]
    set filled [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas fill]) / $free}]
    note [format "%-12s %12.1f %12.1f %12.1f %12.1f %12.1f %9.1f%% %9.1f%% %9.1f%%" $level [um2 $block $core_area] \
      [um2 $block [dict get $areas macro]] [um2 $block [dict get $areas logic]] [um2 $block [dict get $areas tap]] \
      [um2 $block [dict get $areas fill]] $planned $logic $filled]
    if {[dict exists $starting $level]} {
      set target [dict get $starting $level]
      lappend figures [format "%s %.1f%% (start %.0f%%)" $level $planned $target]
      if {$planned < $target - 1.0} {
        lappend failures [format "%s core larger than planned: %.1f%% against %.0f%%" $level $planned $target]
      }
    } else {
      lappend figures [format "%s %.1f%%" $level $planned]
    }
  }
  note "planned: logic cells and macros over the core, as the floorplan is sized; logic: logic cells over the core less macros, without tap, fill and decap cells; with fill: all standard cells over the core less macros"

  # channels between the partitions at the top
  set top [dict get $blocks zsr_top]
  set dbu [$top getDbUnitsPerMicron]
  set lanes [macro_boxes $top zsr_lane]
  set stream [macro_boxes $top zsr_stream]
  if {[llength $lanes] != 4 || [llength $stream] != 1} {
    error "the top holds [llength $lanes] lanes and [llength $stream] stream units, not 4 and 1"
  }
  set widths {}
  foreach gap [x_gaps $lanes $dbu] {
    lassign $gap west east width
    note [format "channel %s to %s: %.3f um (%.0f to %.0f um)" $west $east $width $channel_min $channel_max]
    lappend widths [format %.3f $width]
    if {$width < $channel_min - 1e-6 || $width > $channel_max + 1e-6} {
      lappend failures [format "channel %s to %s %.3f um" $west $east $width]
    }
  }
  lassign [lindex $stream 0] name west south east north
  set below {}
  foreach lane $lanes {
    if {[lindex $lane 3] > $west && [lindex $lane 1] < $east} {
      lappend below [lindex $lane 4]
    }
  }
  set height [expr {double($south - [tcl::mathfunc::max {*}$below]) / $dbu}]
  set periods [expr {$height / $band_period}]
  note [format "channel lanes to u_stream: %.3f um, %.2f band periods (at most %.0f um, whole periods)" $height $periods $channel_max]
  if {$height <= 0 || $height > $channel_max + 1e-6 || abs($periods - round($periods)) > 1e-3} {
    lappend failures [format "channel lanes to u_stream %.3f um" $height]
  }
  lappend figures "lane channels [join [lsort -unique $widths] /] um, lanes to stream unit [format %.3f $height] um"

  # outline: the top's aspect ratio, and every level's die against the
  # die-area goal of its limits
  set die [$top getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  note [format "zsr_top die %.3f x %.3f um, %.2f:1 (%.1f to %.1f)" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] $ratio $ratio_min $ratio_max]
  if {$ratio < $ratio_min || $ratio > $ratio_max} {
    lappend failures [format "zsr_top aspect ratio %.2f:1" $ratio]
  }
  foreach level $levels {
    set block [dict get $blocks $level]
    set box [$block getDieArea]
    set level_dbu [$block getDbUnitsPerMicron]
    set area [expr {double([$box dx]) * [$box dy] / ($level_dbu * $level_dbu)}]
    set goal [die_area_goal $level]
    note [format "%s die %.1f um2 (goal %s um2)" $level $area $goal]
    if {$goal eq "" || $area > $goal} {
      lappend failures [format "%s die %.1f um2 over its goal of %s um2" $level $area $goal]
    }
  }
  lappend figures [format "top %.2f:1" $ratio]

  # Each lane's link pins on the stream unit lie within that lane's span in
  # x: lanes 1 and 2 under the unit, and the west and east edges, which
  # carry the links of lanes 0 and 3, beside those lanes.
  set stream_block [dict get $blocks zsr_stream]
  set stream_dbu [$stream_block getDbUnitsPerMicron]
  set stream_inst [$top findInst $name]
  lassign [$stream_inst getLocation] stream_x stream_y
  foreach lane {0 1 2 3} box $lanes {
    # the edge links of lanes 0 and 3 may also lie in the channel beside them
    if {$lane == 0} {
      lset box 3 [lindex $lanes 1 1]
    } elseif {$lane == 3} {
      lset box 1 [lindex $lanes 2 3]
    }
    set outside 0
    set count 0
    foreach bterm [$stream_block getBTerms] {
      if {![string match l${lane}_* [$bterm getName]]} continue
      set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {$stream_x + ([$pin xMin] + [$pin xMax]) / 2.0 * $dbu / $stream_dbu}]
      incr count
      if {$x < [lindex $box 1] || $x > [lindex $box 3]} {
        incr outside
      }
    }
    note [format "zsr_stream link of lane %d: %d pins, %d of them beyond %s" $lane $count $outside [lindex $box 0]]
    if {$count == 0 || $outside > 0} {
      lappend failures [format "zsr_stream link of lane %d: %d of %d pins beyond its lane" $lane $outside $count]
    }
  }

  # reorder buffer: two back-to-back pairs with a channel between them
  set gaps [x_gaps [macro_boxes $stream_block fakeregfile_128x64] [$stream_block getDbUnitsPerMicron]]
  if {[llength $gaps] != 3} {
    error "the stream unit holds [expr {[llength $gaps] + 1}] reorder-buffer macros, not 4"
  }
  set planned_gaps [list 0.0 $reorder_channel 0.0]
  set stream_widths {}
  foreach gap $gaps want $planned_gaps {
    lassign $gap west east width
    note [format "zsr_stream %s to %s: %.3f um (%.1f um planned)" $west $east $width $want]
    lappend stream_widths [format %.3f $width]
    if {abs($width - $want) > $tolerance} {
      lappend failures [format "zsr_stream reorder-buffer gap %.3f um against %.1f um" $width $want]
    }
  }
  lappend figures "reorder-buffer gaps [join $stream_widths /] um"

  # the lane's two halves stand at the core edges; the logic lies between
  set lane_block [dict get $blocks zsr_lane]
  foreach gap [x_gaps [macro_boxes $lane_block fakeram_256x128] [$lane_block getDbUnitsPerMicron]] {
    lassign $gap west east width
    note [format "zsr_lane %s to %s: %.3f um (no target)" $west $east $width]
  }

  finish $check $failures $figures
}
