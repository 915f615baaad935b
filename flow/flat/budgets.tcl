# Port budgets of the partitions from the flat placement, as external
# delays in ps against the ideal clock: for an input, the arrival at the
# first cell inside the partition; for an output, the time that the rest
# of the path needs after the partition's driver, so that the partition
# SDC can take both as set_input_delay and set_output_delay.
source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(ZSR_BUDGET_DB)] ? $::env(ZSR_BUDGET_DB) : "3_place.odb"}]
load_design $database 2_floorplan.sdc
source $::env(ZSR_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]
set uncertainty 28
set partitions {u_lane0 zsr_lane u_lane1 zsr_lane u_lane2 zsr_lane u_lane3 zsr_lane u_stream zsr_stream}

proc owner {inst} {
  set prefix [lindex [split [$inst getName] /] 0]
  return [expr {[dict exists $::partitions $prefix] ? $prefix : "top"}]
}

proc is_repeater {inst} {
  return [expr {[owner $inst] eq "top" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The far end of a net, past the top's repeaters: ports by name, cells by
# their owner, reset synchronizers apart.
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    if {[string match *dbBTerm* $driver]} {
      return "port:[$driver getName]"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      if {[string match *reset_sync* [$inst getName]]} {
        return reset
      }
      return [owner $inst]
    }
    set net [[input_of $inst] getNet]
  }
  return none
}

proc sinks_of {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [owner $inst]
    }
  }
  return [lsort -unique $found]
}

proc interface {kind far} {
  switch -glob $far {
    port:tb* { return tb }
    port:axi* { return axi }
    port:* - reset { return control }
    u_lane* - u_stream { return link }
    top { return [expr {$kind eq "zsr_lane" ? "op_done" : "sequencer"}] }
  }
  return other
}

proc worst_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc required {pin} {
  set times {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $slack] && [string is double -strict $arrival] && abs($slack) < 1e6} {
      lappend times [expr {$arrival + $slack}]
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set budgets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set from [expr {[string match *dbBTerm* $driver] ? "port" : [owner [$driver getInst]]}]

  # partition inputs
  set entries [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set to [owner [$iterm getInst]]
    if {$to eq "top" || $to eq $from} continue
    dict lappend entries $to $iterm
  }
  if {[dict size $entries]} {
    set far [source_of $net]
    dict for {to iterms} $entries {
      # a partition's own net behind an unnamed repair buffer
      if {$far eq $to} continue
      set kind [dict get $partitions $to]
      set arrival [tcl::mathfunc::max {*}[lmap iterm $iterms {worst_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]]
      dict lappend budgets [list $kind input [interface $kind $far]] [list $arrival $to [$net getName]]
    }
  }

  # partition outputs
  if {$from ne "port" && $from ne "top"} {
    set far [lsearch -all -inline -not -exact [sinks_of $net] $from]
    if {[llength $far]} {
      set kind [dict get $partitions $from]
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set required [required $pin]
      if {$required ne ""} {
        set external [expr {$period - $uncertainty - $required}]
        dict lappend budgets [list $kind output [interface $kind [lindex $far 0]]] [list $external $from [$net getName]]
      }
    }
  }
}

set report [open $::env(RESULTS_DIR)/budgets.txt w]
set detail [open $::env(RESULTS_DIR)/budgets_detail.txt w]
puts $report [format "%-10s %-6s %-9s %6s %8s %8s %8s %8s  %s" level port interface count worst p90 median best "worst net"]
foreach key [lsort [dict keys $budgets]] {
  set values [lsort -real -index 0 [lsearch -all -inline -not -regexp -nocase [dict get $budgets $key] {^-?inf}]]
  set count [llength $values]
  lassign [lindex $values end] worst where name
  puts $report [format "%-10s %-6s %-9s %6d %8.0f %8.0f %8.0f %8.0f  %s/%s" {*}$key $count $worst \
    [lindex $values [expr {$count * 9 / 10}] 0] [lindex $values [expr {$count / 2}] 0] [lindex $values 0 0] $where $name]
  foreach entry [lrange $values end-9 end] {
    puts $detail [concat $key $entry]
  }
}
close $report
close $detail
puts [exec cat $::env(RESULTS_DIR)/budgets.txt]

# setup at the placement, for the run record
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
