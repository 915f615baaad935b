# Holds a placed partition and its flow settings to the floorplan and scan
# targets. Run from the repository root with ZSR_LEVEL set (zsr_lane or
# zsr_stream); ZSR_CONFIG may name another configuration to check, and
# ZSR_PLACED another placed database of the level (3_3_place_gp.odb in CI).
set level $::env(ZSR_LEVEL)
set work build/flow/$level
set results $work/results/asap7/$level/base
set config [expr {[info exists ::env(ZSR_CONFIG)] ? $::env(ZSR_CONFIG) : "flow/$level/config.mk"}]
set failures {}
set passed {}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::passed $message
  } else {
    lappend ::failures $message
  }
}

# targets
set targets {
  zsr_lane {
    utilization 46 macro fakeram_256x128 macros 2
    sides {tb_* south sv_* north rl_* north op_* north done_* north clk north rst_n north scan_* north}
  }
  zsr_stream {
    utilization 50 macro fakeregfile_128x64 macros 4
    sides {axi_* north st_* north clk north rst_n north scan_* north l0_* west l1_* south l2_* south l3_* east}
  }
}
set target [dict get $targets $level]

# settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
expect {[dict get $settings MAX_ROUTING_LAYER] eq "M6"} "routing stops at M6 (MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER])"
expect {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}} "routing starts at M1 or M2 (MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER])"
expect {[dict get $settings ZSR_UTILIZATION] == [dict get $target utilization]} "starting utilization set to [dict get $target utilization]% ([dict get $settings ZSR_UTILIZATION])"
set period [dict get $settings ZSR_BAND_PERIOD]

# starting utilization, on the floorplan before placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
expect {abs($utilization - [dict get $target utilization]) <= 1.0} [format "starting utilization %.1f%% within 1 point of %d%%" $utilization [dict get $target utilization]]

# the placed design from here on
set placed [expr {[info exists ::env(ZSR_PLACED)] ? $::env(ZSR_PLACED) : "3_place.odb"}]
read_db $results/$placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set chip_width [$die dx]

# macros: count, orientation, pin edges, keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect {[llength $macros] == [dict get $target macros]} "[llength $macros] macros placed, [dict get $target macros] planned"
set pin_edges {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  expect {[$inst getOrient] in {R0 MY}} "$name in R0 or MY ([$inst getOrient])"
  # the kit's macros have their pins on the left edge in R0
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set facing [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set blocked 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]
        && ($facing < 0 ? [$other_box xMax] == $edge : [$other_box xMin] == $edge)} {
      set blocked 1
    }
  }
  expect {!$blocked && $edge != [$core xMin] && $edge != [$core xMax]} "$name has its pin edge facing the logic"
  lappend pin_edges [list $inst $edge $facing]
}
if {$level eq "zsr_lane"} {
  set west [lindex [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]] 0 0]
  set east [lindex [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]] end 0]
  expect {[[$west getBBox] xMin] == [$core xMin] && [$west getOrient] eq "MY"} "west SRAM flush with the core's west edge, mirrored"
  expect {[[$east getBBox] xMax] == [$core xMax] && [$east getOrient] eq "R0"} "east SRAM flush with the core's east edge, in R0"
}

# keep-outs: no cell in the rows halo before a pin edge
set access [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach entry $pin_edges {
    lassign $entry macro edge facing
    set macro_box [$macro getBBox]
    set low [expr {min($edge, $edge + $facing * $access)}]
    set high [expr {max($edge, $edge + $facing * $access)}]
    if {[$box xMax] > $low && [$box xMin] < $high && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no cell in the keep-out before a macro's pins ($intruders found)"

# M6 bands: a third of every period, from the die origin, and nothing of
# the supply on M6 inside them
set period_dbu [expr {round($period * $dbu)}]
set band [expr {$period_dbu / 3}]
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set expected {}
for {set y [expr {$period_dbu - $band}]} {$y < [$die yMax]} {incr y $period_dbu} {
  lappend expected [list $y [expr {$y + $band}] [$die xMin] [$die xMax]]
}
expect {[lsort -integer -index 0 $bands] eq $expected} "M6 bands: [llength $bands] of [expr {$band / double($dbu)}] um every $period um across the die"
expect {[$die dy] % $period_dbu == 0} "die height a whole number of band periods"

# die area against the level's goal in its limits
set goal ""
set file [open signoff/$level.limits.toml]
set limits [read $file]
close $file
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> goal
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
expect {$goal ne "" && $die_area <= $goal} [format "die %.1f um2 within the goal of %s um2" $die_area $goal]
set in_band 0
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      incr straps
      foreach entry $bands {
        if {[$box yMax] > [lindex $entry 0] && [$box yMin] < [lindex $entry 1]} {
          incr in_band
        }
      }
    }
  }
}
expect {$straps > 0 && $in_band == 0} "$straps M6 straps, $in_band of them in a band"
set high_layers 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > 6} {
        incr high_layers
      }
    }
  }
}
expect {$high_layers == 0} "no supply shape above M6 ($high_layers found)"

# ports: sides, bit order, layers, supply pins on M6
proc side_of {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set on_m6 1
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $m6} {
          set on_m6 0
        }
      }
    }
    expect {[llength $pins] > 0 && $on_m6} "supply port $name has [llength $pins] pins, all on M6"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box $die]
  set want ""
  foreach {pattern expected_side} [dict get $target sides] {
    if {[string match $pattern $name]} {
      set want $expected_side
      break
    }
  }
  if {$side ne $want || [[$box getTechLayer] getRoutingLevel] > 6} {
    lappend wrong "$name on $side [[$box getTechLayer] getName]"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $side]
  }
}
expect {![llength $wrong]} "every port on its planned edge, at M6 or below ([llength $wrong] wrong: [lrange $wrong 0 4])"

# Bits go west to east on the north and south edges, and south to north
# on the west and east edges, where the stream unit takes the links of
# lanes 0 and 3.
set disorder {}
dict for {base bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set side [lindex $bits 0 3]
  switch $side {
    north - south { set axis 1; set rising 1 }
    west - east { set axis 2; set rising 1 }
  }
  set previous ""
  foreach entry $bits {
    set position [lindex $entry $axis]
    if {$previous ne "" && ($rising ? $position <= $previous : $position >= $previous)} {
      lappend disorder $base
      break
    }
    set previous $position
  }
}
expect {![llength $disorder]} "bus bits in order along their edge ([llength $disorder] out of order: [lrange $disorder 0 4])"

if {$level eq "zsr_lane"} {
  set inner_west [[lindex [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMax]}]] 0 0] getBBox]
  set inner_east [[lindex [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]] end 0] getBBox]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match tb_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] < [$inner_west xMax] || [$box xMax] > [$inner_east xMin]} {
      incr outside
    }
  }
  expect {$outside == 0} "tile-buffer ports between the SRAMs ($outside outside)"
} else {
  set west_edge [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match axi_r* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
      incr outside
    }
  }
  expect {$outside == 0} "read channel ports above the reorder buffer ($outside outside)"
  set high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
  expect {$high <= [$core yMax] && [$core yMax] - $high <= round(12.0 * $dbu)} "reorder buffer within 12 um of the north core edge"
}

# scan: every flop but the synchronizers' in a chain, chains in one
# clock domain each, ending on a scan flop
set synchronizers [dict create]
set file [open $results/synchronizers.txt]
foreach wire [split [read $file] "\n"] {
  dict set synchronizers $wire 1
}
close $file

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

set scan_flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $master] && ![dict exists $synchronizers [lindex [split [$inst getName] \$] 0]]} {
    lappend plain [$inst getName]
  }
}
expect {![llength $plain]} "no plain flop outside the synchronizers ([llength $plain] found: [lrange $plain 0 2])"

# Loads of a net, looking through the buffers that repair may have added.
# On the wide stream unit a chain's last flop can lie 400 um from its
# scan_out pin, behind a dozen repeaters, so the search goes 32 deep.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set chained 0
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set roots [dict create]
  set last ""
  set ends 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} break
    incr length
    dict set roots [clock_root [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  expect {$length > 0 && $ends} "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  expect {[dict size $roots] == 1 && [lindex [dict keys $roots] 0] ne ""} "chain $chain in one clock domain ([join [dict keys $roots] {, }])"
  expect {$last ne "" && [string match SDFH* [[$last getMaster] getName]]} "chain $chain ends on a scan flop"
  incr chained $length
}
expect {$chained == [dict size $scan_flops]} "$chained of [dict size $scan_flops] scan flops in the chains"

foreach line $passed {
  puts "pass  $line"
}
foreach line $failures {
  puts "FAIL  $line"
}
if {[llength $failures]} {
  puts "$level: [llength $failures] floorplan checks failed"
  exit 1
}
puts "$level: all [llength $passed] floorplan checks passed"
