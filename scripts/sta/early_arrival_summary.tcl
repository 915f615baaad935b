# joins the sessions of early_arrival.tcl and holds each partition's
# budgets to them
source [file join [file dirname [info script]] common.tcl]
set check early-arrival

proc sdc_value {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (-?\[0-9.\]+)" $text -> value]} {
    error "$path sets no $name"
  }
  return $value
}

proc session_values {path} {
  if {![file exists $path]} {
    error "no session result $path"
  }
  set values {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mean (-?[0-9.]+)$} $line -> value]} {
      dict set values mean $value
    } elseif {[regexp {^pin (\S+) (-?[0-9.]+)$} $line -> instance value]} {
      dict set values pin.$instance $value
    }
  }
  close $file
  if {![dict exists $values mean]} {
    error "$path gives no mean"
  }
  return $values
}

proc sdc_optional {path name} {
  if {[catch {sdc_value $path $name} value]} {
    return 0.0
  }
  return $value
}

# A partition clocked later than the top takes the top's input data early
# (its port_hold_budget) and gives its outputs late, and one clocked
# earlier takes the inputs late and gives its outputs early (its
# port_output_hold_budget, -min 0 where it sets none). Of the partition's
# setup budget beyond the top's on the same ports, the part that its
# constraints give to the top's tree (clock_margin) bounds the skew either
# way; the rest is the top's port wire. Setup is judged at SS, where the
# budgets bind; at TT and FF the partitions' paths are shorter by far more
# than the skew, which flat timing shows.
run_check $check {
  set sdc [dict create zsr_stream $::env(ZSR_STREAM_SDC) zsr_lane $::env(ZSR_LANE_SDC) zsr_top $::env(ZSR_TOP_SDC)]
  set ports [dict create zsr_stream fabric zsr_lane tile_buffer]
  set limits {}
  foreach level {zsr_lane zsr_stream} {
    set path [dict get $sdc $level]
    set port [dict get $ports $level]
    set early [expr {0.0 - [sdc_value $path port_hold_budget]}]
    set output_early [expr {0.0 - [sdc_optional $path port_output_hold_budget]}]
    set budget [expr {[sdc_value $path $port] - [sdc_value [dict get $sdc zsr_top] $port]}]
    set late [sdc_value $path clock_margin]
    if {$late > $budget} {
      error "$level: clock_margin $late ps exceeds its $port budget beyond the top's ($budget ps)"
    }
    dict set limits $level [list $early $output_early $late]
    note [format "%s: %s inputs at most %.1f ps early, outputs at most %.1f ps early, %.1f ps of clock margin at SS (of %.1f ps beyond the top's budget)" \
      $level $port $early $output_early $late $budget]
  }

  set failures {}
  set figures {}
  foreach corner $::env(ZSR_CORNERS) {
    set top [session_values $output/zsr_top_$corner.txt]
    set means [dict create]
    foreach level {zsr_lane zsr_stream} {
      dict set means $level [dict get [session_values $output/${level}_$corner.txt] mean]
    }
    set worst 0.0
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_stream} {
      set level [expr {$instance eq "u_stream" ? "zsr_stream" : "zsr_lane"}]
      if {![dict exists $top pin.$instance]} {
        error "$corner: no clock pin arrival of $instance in the top's session"
      }
      set pin [dict get $top pin.$instance]
      set unit [expr {$pin + [dict get $means $level]}]
      set early [expr {$unit - [dict get $top mean]}]
      lassign [dict get $limits $level] hold_limit output_limit setup_limit
      note [format "%s %s: registers at %.1f ps (pin %.1f + inside %.1f), top's %.1f ps, inputs early by %.1f ps" \
        $corner $instance $unit $pin [dict get $means $level] [dict get $top mean] $early]
      if {$early > $hold_limit} {
        lappend failures [format "%s %s inputs %.1f ps early against a hold budget of %.1f ps" $corner $instance $early $hold_limit]
      }
      if {-$early > $output_limit} {
        lappend failures [format "%s %s outputs %.1f ps early against a hold budget of %.1f ps" $corner $instance [expr {-$early}] $output_limit]
      }
      if {$corner eq "SS" && abs($early) > $setup_limit} {
        lappend failures [format "%s %s %.1f ps %s against a clock margin of %.1f ps" $corner $instance \
          [expr {abs($early)}] [expr {$early > 0 ? "late" : "early"}] $setup_limit]
      }
      if {abs($early) > abs($worst)} {
        set worst $early
      }
    }
    lappend figures [format "%s %.1f ps" $corner $worst]
  }
  finish $check $failures $figures
}
