source [file join [file dirname [info script]] common.tcl]
set mode $::env(SIGNOFF_MODE)
set corner $::env(ZSR_CORNER)
set stage $::env(ZSR_STAGE)
set output $::env(ZSR_OUT)
set sdc [expr {[info exists ::env(ZSR_SDC)] ? $::env(ZSR_SDC) : "constraints/zsr_top.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {u_lane0 zsr_lane u_lane1 zsr_lane u_lane2 zsr_lane u_lane3 zsr_lane u_stream zsr_stream}
set label $mode/$corner
file mkdir $output
set figures {}
set details {}
set failures {}

proc result {} {
  set file [open [file join $::output result.txt] w]
  puts $file "stage $::stage"
  foreach key {figure detail failure} lines [list $::figures $::details $::failures] {
    foreach line $lines {
      puts $file "$key $line"
    }
  }
  close $file
}

proc slack {value} {
  set value [sta::time_sta_ui $value]
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# The flow's final netlist and extraction of each level, through the link
# build/flow/LEVEL/final that names its last stage. The flow extracts one
# corner, so its SPEF serves every corner. The sign-off command's netlist
# under build/signoff belongs to whichever database its last run read, and
# it keeps no SPEF, so it is not used. Earlier stages come with netlists
# and placement estimates written by write_views.tcl.
proc sources {level} {
  if {$::stage ne "final"} {
    set views $::env(ZSR_VIEWS)
    return [list $views/$level.v $views/$level.spef "$::stage netlist, placement estimate"]
  }
  set flow build/flow/$level/final
  return [list $flow/6_final.v $flow/6_final.spef "flow netlist, one extraction for every corner"]
}

# The top's port budgets count from the mean clock arrival at the top's
# own registers, as in the top's own timing, where the partitions are
# timing models. The flat netlist also holds the partitions' registers, so
# whenever the SDC sources the sign-off command's sdc.tcl, the register
# list of its arrival measurement is narrowed to the top's own.
proc top_registers {args} {
  set pins {}
  foreach pin [::sta::every_register {*}$args] {
    if {![regexp {^(u_lane[0-3]|u_stream)/} [sta::get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc source_top_constraints {path} {
  rename ::source ::source_file
  proc ::source {args} {
    set result [uplevel 1 [list ::source_file {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
      catch {rename ::clock_arrival::all_latencies {}}
      rename ::clock_arrival::latencies ::clock_arrival::all_latencies
      proc ::clock_arrival::latencies {{skip {}}} {
        rename ::sta::all_registers ::sta::every_register
        interp alias {} ::sta::all_registers {} ::top_registers
        set code [catch {all_latencies $skip} result]
        interp alias {} ::sta::all_registers {}
        rename ::sta::every_register ::sta::all_registers
        return -code $code $result
      }
    }
    return $result
  }
  set code [catch {uplevel #0 [list ::source_file $path]} message]
  rename ::source {}
  rename ::source_file ::source
  if {$code} {
    error "$path: $message"
  }
}

if {[catch {
  # libraries of the corner
  foreach flavour {LVT RVT SLVT} {
    foreach stem [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$stem
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # netlists: the partitions' modules first, so that the top links flat
  set spefs {}
  foreach level {zsr_lane zsr_stream zsr_top} {
    lassign [sources $level] netlist spef origin
    if {![file exists $netlist]} {
      error "$level has no netlist $netlist"
    }
    read_verilog $netlist
    dict set spefs $level $spef
    puts "$level: $netlist, $origin"
  }
  link_design zsr_top

  # Every SPEF is read before the first timing query. OpenSTA joins a
  # partition's port net into the top net only while the top net has no
  # reduced model yet.
  set annotated 1
  foreach {instance level} [concat {{} zsr_top} $partitions] {
    set spef [dict get $spefs $level]
    if {![file exists $spef]} {
      set annotated 0
      lappend failures "$label: no parasitics for $level ($spef)"
      continue
    }
    if {$instance eq ""} {
      read_parasitics $spef
    } else {
      read_parasitics $spef -path $instance
    }
  }
  # drivers without parasitics, leaving out inputs that drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
      -> all bare partial partly]} {
    error "unreadable parasitic annotation report: [string range $annotation 0 200]"
  }
  set unannotated 0
  foreach name [concat $bare $partly] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr unannotated
    }
  }
  puts "$all drivers without parasitics and $partial partly annotated, $unannotated of them with loads"

  # constraints of the top, as sign-off reads them
  if {$stage ne "placed"} {
    set ::clock_tree_built 1
  }
  source_top_constraints $sdc
  if {$stage ne "placed"} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  foreach key [array names ::clock_arrival::chosen] {
    lappend details "$label: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # whole design
  foreach {side word} {max setup min hold} {
    set worst [slack [sta::worst_slack_cmd $side]]
    set total [slack [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    dict set totals $word [list $worst $total $count]
    if {$worst ne "none" && $worst < 0} {
      lappend failures "$label $word WNS $worst ps, TNS $total ps, $count endpoints"
    }
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 > [file join $output $word.rpt]
    report_checks -path_delay $side -group_path_count 50 -format end -digits 1 >> [file join $output $word.rpt]
  }

  # worst path through each partition boundary
  set boundary_report [file join $output boundary.rpt]
  close [open $boundary_report w]
  set crossing {}
  foreach {instance level} $partitions {
    set pins [get_pins $instance/*]
    set pins [lmap pin $pins {expr {[get_name $pin] eq "clk" ? [continue] : $pin}}]
    foreach {side word} {max setup min hold} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        set line [format "%-9s %-5s no path" $instance $word]
      } else {
        set end [lindex $ends 0]
        set value [slack [$end slack]]
        set line [format "%-9s %-5s %8s ps  %s -> %s" $instance $word $value \
          [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        if {![dict exists $crossing $word] || $value < [dict get $crossing $word]} {
          dict set crossing $word $value
        }
        report_checks -through $pins -path_delay $side -format full_clock_expanded \
          -fields {slew cap input_pin} -digits 1 >> $boundary_report
      }
      puts $line
      lappend crossing_lines $line
    }
  }

  set wires [expr {$stage eq "final" ? "extracted" : "estimated"}]
  if {!$annotated} {
    set wires "no parasitics"
  }
  set across {}
  foreach word {setup hold} {
    lappend across [expr {[dict exists $crossing $word] ? [dict get $crossing $word] : "none"}]
  }
  lappend figures [format "%s setup %s hold %s ps%s" $label [lindex [dict get $totals setup] 0] [lindex [dict get $totals hold] 0] \
    [expr {$annotated ? "" : " without parasitics"}]]
  lappend details [format "%s setup %s ps (TNS %s, %d endpoints), hold %s ps (TNS %s, %d endpoints), across partitions setup %s hold %s ps, %s wires, %s loaded drivers unannotated" \
    $label {*}[dict get $totals setup] {*}[dict get $totals hold] {*}$across $wires $unannotated]
  if {$stage eq "final" && $annotated && $unannotated > 0} {
    lappend failures "$label: $unannotated loaded drivers without full parasitics"
  }
  set file [open [file join $output crossing.txt] w]
  puts $file [join $crossing_lines "\n"]
  close $file
} message]} {
  lappend failures "$label could not run: $message"
}

result
foreach line [concat $details $failures] {
  puts $line
}
exit [expr {[llength $failures] > 0}]
