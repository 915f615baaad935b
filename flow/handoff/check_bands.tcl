# The M6 bands of a block (flow/common/m6_bands.tcl) must each carry their
# routing blockage, and no M6 wire, via or pin of the block may lie in one.
# With ZSR_BANDS_LEF the block's abstract is held to the same rule, since
# the chip's router sees only the abstract.
read_db $::env(ZSR_BANDS_DB)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set period [expr {round($::env(ZSR_BAND_PERIOD) * $dbu)}]
set band [expr {$period / 3}]
set bottom [$die yMin]
set count [expr {[$die dy] / $period}]

# the band, if any, that a span from y0 to y1 enters
proc band_of {y0 y1} {
  global bottom period band
  for {set k [expr {($y0 - $bottom) / $period}]} {$k <= ($y1 - $bottom) / $period} {incr k} {
    set low [expr {$bottom + ($k + 1) * $period - $band}]
    set high [expr {$bottom + ($k + 1) * $period}]
    if {$y0 < $high && $y1 > $low} {
      return $k
    }
  }
  return -1
}

set failures {}

# blockages
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    continue
  }
  set k [band_of [$box yMin] [$box yMax]]
  if {$k >= 0 && [$box yMin] <= $bottom + ($k + 1) * $period - $band && [$box yMax] >= $bottom + ($k + 1) * $period} {
    lappend blocked $k
  }
}
set blocked [lsort -unique -integer $blocked]
if {[llength $blocked] != $count} {
  lappend failures "[llength $blocked] of $count bands carry an M6 blockage across the die"
}

# M6 shapes of a via placed at x y
proc via_boxes {via x y} {
  global m6
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# signal and clock wires
set shapes 0
set offenders {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } elseif {[$shape getTechLayer] eq $m6} {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        incr shapes
        if {[band_of [lindex $box 1] [lindex $box 3]] >= 0} {
          lappend offenders "[$net getName] ([join [lmap value $box {expr {$value / double($dbu)}}]])"
        }
      }
    }
  }
}

# supply straps and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } elseif {[$box getTechLayer] eq $m6} {
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        set boxes {}
      }
      foreach rect $boxes {
        incr shapes
        if {[band_of [lindex $rect 1] [lindex $rect 3]] >= 0} {
          lappend offenders "[$net getName] strap ([join [lmap value $rect {expr {$value / double($dbu)}}]])"
        }
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      incr shapes
      if {[band_of [$box yMin] [$box yMax]] >= 0} {
        lappend offenders "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $offenders]} {
  lappend failures "[llength $offenders] of $shapes M6 shapes lie in a band, first [lrange $offenders 0 4]"
}

# The abstract's coordinates count from the die's lower left corner.
if {[info exists ::env(ZSR_BANDS_LEF)] && $::env(ZSR_BANDS_LEF) ne ""} {
  set file [open $::env(ZSR_BANDS_LEF)]
  set layer ""
  set rectangles 0
  set covered {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      set layer $layer_name
    } elseif {[regexp {^\s*(END|PORT|OBS)\y} $line]} {
      set layer ""
    } elseif {$layer eq "M6" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      incr rectangles
      set low [expr {$bottom + round(min($y0, $y1) * $dbu)}]
      set high [expr {$bottom + round(max($y0, $y1) * $dbu)}]
      if {[band_of $low $high] >= 0} {
        lappend covered "($x0 $y0 $x1 $y1)"
      }
    } elseif {$layer eq "M6" && [regexp {^\s*POLYGON} $line]} {
      lappend covered "a polygon"
    }
  }
  close $file
  if {[llength $covered]} {
    lappend failures "[llength $covered] of $rectangles M6 rectangles of $::env(ZSR_BANDS_LEF) lie in a band, first [lrange $covered 0 4]"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL bands $name: $failure"
  }
  exit 1
}
puts "PASS bands $name: $count bands of [expr {$band / double($dbu)}] um blocked on M6, none of $shapes M6 shapes in one"
