source [file join [file dirname [info script]] common.tcl]
set check port-buffers
set partitions [expr {[info exists ::env(ZSR_PARTITIONS)] ? $::env(ZSR_PARTITIONS) : {zsr_lane zsr_stream}}]

# The kit's buffers and hold delay cells. A master of that name counts only
# with exactly one signal input and one signal output.
proc buffer_masters {block} {
  set found {}
  foreach library [[$block getDataBase] getLibs] {
    foreach master [$library getMasters] {
      if {![regexp {^(BUF|HB)} [$master getName]]} continue
      set pins {INPUT 0 OUTPUT 0 INOUT 0}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          dict incr pins [$mterm getIoType]
        }
      }
      if {$pins eq {INPUT 1 OUTPUT 1 INOUT 0}} {
        dict set found [$master getName] 1
      }
    }
  }
  return $found
}

# [[allow]] entries of the level's sign-off configuration, each as what,
# pattern and reason
proc allowances {level} {
  set path signoff/$level.toml
  if {![file exists $path]} {
    error "$level has no sign-off configuration $path"
  }
  set file [open $path]
  set entries {}
  set entry ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*\[} $line]} {
      if {$entry ne ""} {
        lappend entries $entry
      }
      set entry [expr {[regexp {^\s*\[\[allow\]\]\s*$} $line] ? " " : ""}]
      continue
    }
    if {$entry ne ""} {
      append entry $line "\n"
    }
  }
  close $file
  if {$entry ne ""} {
    lappend entries $entry
  }

  set allowed {}
  foreach entry $entries {
    if {![regexp {(?:^|\n)\s*what\s*=\s*"([^"]*)"} $entry -> what]
        || ![regexp {(?:^|\n)\s*names\s*=\s*\[((?:\s*"[^"]*"\s*,?)*)\s*\]} $entry -> names]} {
      error "$path has an \[\[allow\]\] entry without a readable what or names: [string trim $entry]"
    }
    set reason ""
    regexp {(?:^|\n)\s*reason\s*=\s*"([^"]*)"} $entry -> reason
    foreach {whole name} [regexp -all -inline {"([^"]*)"} $names] {
      lappend allowed [list $what $name $reason]
    }
  }
  return $allowed
}

# the first allowance that names the port for its direction
proc allowance_of {allowed name direction} {
  foreach entry $allowed {
    lassign $entry what pattern reason
    if {![string match *[string tolower $direction] $what]} continue
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return $entry
    }
  }
  return ""
}

proc is_buffer {buffers iterm} {
  return [dict exists $buffers [[[$iterm getInst] getMaster] getName]]
}

proc pin_text {iterm} {
  set inst [$iterm getInst]
  return "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
}

proc master_list {iterms} {
  set masters [lsort -unique [lmap iterm $iterms {[$iterm getInst] getMaster}]]
  set names [lsort -unique [lmap master $masters {$master getName}]]
  if {[llength $names] > 3} {
    return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
  }
  return [join $names {, }]
}

run_check $check {
  set failures {}
  set passing {}
  set allowed_counts {}
  set constant_counts {}
  foreach level $partitions {
    set block [open_block $level]
    set buffers [buffer_masters $block]
    if {![dict size $buffers]} {
      error "$level: no buffer master (BUF*, HB*) in its libraries"
    }
    set allowed [allowances $level]
    note "$level: [level_database $level]"
    note "  buffer masters accepted ([dict size $buffers]): [join [lsort -dictionary [dict keys $buffers]] { }]"

    set ports {}
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] $bterm
    }
    set checked {INPUT 0 OUTPUT 0}
    set passed {INPUT 0 OUTPUT 0}
    set several 0
    set met {}
    set allowed_ports {}
    set constant_ports {}
    set level_failures {}
    foreach name [lsort -dictionary [dict keys $ports]] {
      set bterm [dict get $ports $name]
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      set direction [$bterm getIoType]
      set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
      set others {}
      if {$net ne "NULL"} {
        foreach other [$net getBTerms] {
          if {$other ne $bterm} {
            lappend others [$other getName]
          }
        }
      }

      # the clock port meets the tree's own buffer
      if {$name eq "clk"} {
        set verdict "meets buffers only"
        foreach iterm $iterms {
          if {![$iterm isInputSignal] || ![is_buffer $buffers $iterm]} {
            set verdict "meets a cell other than a buffer input"
          }
        }
        if {![llength $iterms] || [llength $others]} {
          set verdict "meets no buffer alone"
        }
        note "  clk, not judged: $verdict ([join [lmap iterm $iterms {pin_text $iterm}] {, }])"
        continue
      }

      dict incr checked $direction
      set problem ""
      set detail {}
      if {![llength $iterms] && ![llength $others]} {
        set allowance [allowance_of $allowed $name $direction]
        if {$allowance ne ""} {
          lassign $allowance what pattern reason
          lappend allowed_ports "$name ([string tolower $direction] with no instance pin, allowed as $what by \"$pattern\": $reason)"
          continue
        }
        set problem "[string tolower $direction] meets no cell"
      } elseif {$direction eq "INPUT"} {
        set wrong {}
        foreach iterm $iterms {
          if {![$iterm isInputSignal] || ![is_buffer $buffers $iterm]} {
            lappend wrong $iterm
          }
        }
        if {[llength $wrong]} {
          set problem "input meets [llength $wrong] pins other than a buffer input ([master_list $wrong])"
        } elseif {![llength $others]} {
          if {[llength $iterms] > 1} {
            incr several
          }
          foreach iterm $iterms {
            dict incr met [[[$iterm getInst] getMaster] getName]
          }
        }
        set detail [lmap iterm $iterms {pin_text $iterm}]
      } elseif {$direction eq "OUTPUT"} {
        set drivers {}
        set loads {}
        foreach iterm $iterms {
          if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
          } else {
            lappend loads $iterm
          }
        }
        if {[llength $drivers] != 1} {
          set problem "output has [llength $drivers] drivers ([master_list $drivers])"
        } elseif {![is_buffer $buffers [lindex $drivers 0]]} {
          set problem "output driven by [master_list $drivers]"
        }
        if {[llength $loads]} {
          set problem [string trimleft "$problem, output net also holds [llength $loads] pins ([master_list $loads])" ", "]
        }
        if {$problem eq "" && ![llength $others]} {
          dict incr met [[[[lindex $drivers 0] getInst] getMaster] getName]
        }
        set detail [lmap iterm $iterms {pin_text $iterm}]
      } else {
        set problem "[string tolower $direction] port, neither input nor output"
        set detail [lmap iterm $iterms {pin_text $iterm}]
      }
      if {[llength $others]} {
        set problem [string trimleft "$problem, shares its net with port [join $others {, }]" ", "]
      }
      if {$problem eq ""} {
        dict incr passed $direction
        continue
      }

      # An output that a tie cell alone drives never switches, and the
      # requirement asks a buffer only of a port that switches: it passes
      # when the structure check's allowance lists it as a constant output.
      set allowance [allowance_of $allowed $name $direction]
      if {$direction eq "OUTPUT" && [llength $drivers] == 1 && ![llength $loads] && ![llength $others]
          && [regexp {^TIE(LO|HI)} [[[[lindex $drivers 0] getInst] getMaster] getName]]
          && $allowance ne "" && [lindex $allowance 0] eq "constant_output"} {
        lappend constant_ports "$name (driven by [master_list $drivers], allowed as constant_output by \"[lindex $allowance 1]\": [lindex $allowance 2])"
        continue
      }
      # an allowance of the structure check is noted, but covers only a port with no instance pin
      if {$allowance ne ""} {
        lappend detail "listed as [lindex $allowance 0] by \"[lindex $allowance 1]\", which this check takes only for a port with no instance pin"
      }
      lappend level_failures [list $name $problem $detail]
    }

    set ports_checked [expr {[dict get $checked INPUT] + [dict get $checked OUTPUT]}]
    set ports_passed [expr {[dict get $passed INPUT] + [dict get $passed OUTPUT]}]
    note "  ports checked: $ports_checked ([dict get $checked INPUT] inputs, [dict get $checked OUTPUT] outputs), supplies and clk left out"
    note "  inputs passing: [dict get $passed INPUT], of which $several meet more than one buffer"
    note "  outputs passing: [dict get $passed OUTPUT]"
    note "  buffers met: [join [lmap {master count} [lsort -stride 2 -index 0 $met] {string cat "$master $count"}] {, }]"
    note "  allowed, no instance pin: [llength $allowed_ports]"
    foreach line $allowed_ports {
      note "    $line"
    }
    note "  constant outputs, driven by a tie cell alone and allowed: [llength $constant_ports]"
    foreach line $constant_ports {
      note "    $line"
    }
    note "  failing: [llength $level_failures]"
    foreach entry $level_failures {
      lassign $entry name problem detail
      note "    $name $problem"
      foreach line $detail {
        note "      $line"
      }
    }

    lappend passing [list $level $ports_passed]
    lappend allowed_counts [list $level [llength $allowed_ports]]
    lappend constant_counts [list $level [llength $constant_ports]]
    foreach entry [lrange $level_failures 0 4] {
      lappend failures "$level [lindex $entry 0] [lindex $entry 1]"
    }
    if {[llength $level_failures] > 5} {
      lappend failures "$level [expr {[llength $level_failures] - 5}] more ports fail (see report.txt)"
    }
  }

  set counts {}
  foreach entry $passing {
    lassign $entry level count
    lappend counts [expr {[llength $counts] ? "$count of $level" : "$count ports of $level"}]
  }
  set figures [list "[join $counts { and }] each meet one buffer"]
  set allowances_used [lsearch -all -inline -not -index 1 $allowed_counts 0]
  if {[llength $allowances_used]} {
    lappend figures "unconnected ports allowed: [join [lmap entry $allowances_used {string cat "[lindex $entry 1] of [lindex $entry 0]"}] {, }]"
  }
  set constants_used [lsearch -all -inline -not -index 1 $constant_counts 0]
  if {[llength $constants_used]} {
    lappend figures "constant outputs allowed: [join [lmap entry $constants_used {string cat "[lindex $entry 1] of [lindex $entry 0]"}] {, }]"
  }
  finish $check $failures $figures
}
