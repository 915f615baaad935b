# joins the sessions of early_arrival.tcl and holds the unit's budget to them
source [file join [file dirname [info script]] common.tcl]
set check early-arrival
run_check $check {
  set file [open $::env(ZSR_STREAM_SDC)]
  set text [read $file]
  close $file
  if {![regexp -line {^set port_hold_budget (-?[0-9.]+)} $text -> budget]} {
    error "$::env(ZSR_STREAM_SDC) sets no port_hold_budget"
  }
  set figures {}
  set failures {}
  set worst -1e9
  foreach corner $::env(ZSR_CORNERS) {
    set values {}
    foreach level {zsr_stream zsr_top} {
      set path $output/${level}_$corner.txt
      if {![file exists $path]} {
        error "no session result $path"
      }
      set file [open $path]
      foreach line [split [read $file] "\n"] {
        if {[regexp {^(mean|stream_pin) (-?[0-9.]+)$} $line -> key value]} {
          dict set values $level.$key $value
        }
      }
      close $file
    }
    foreach key {zsr_stream.mean zsr_top.mean zsr_top.stream_pin} {
      if {![dict exists $values $key]} {
        error "$corner: no $key in the session results"
      }
    }
    set unit [expr {[dict get $values zsr_top.stream_pin] + [dict get $values zsr_stream.mean]}]
    set early [expr {$unit - [dict get $values zsr_top.mean]}]
    set worst [expr {max($worst, $early)}]
    note [format "%s: unit's mean arrival %.1f ps (pin %.1f + inside %.1f), top's %.1f ps, data early by %.1f ps" \
      $corner $unit [dict get $values zsr_top.stream_pin] [dict get $values zsr_stream.mean] [dict get $values zsr_top.mean] $early]
    lappend figures [format "%s %.1f ps early" $corner $early]
  }
  note [format "port_hold_budget %.1f ps against %.1f ps early at worst" $budget $worst]
  if {-$budget < $worst} {
    lappend failures [format "data %.1f ps early against a budget of %.1f ps" $worst [expr {-$budget}]]
  }
  finish $check $failures $figures
}
