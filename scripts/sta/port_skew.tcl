source [file join [file dirname [info script]] common.tcl]
set check port-skew
set level $::env(ZSR_LEVEL)
set corners {SS TT FF}
set platform $::env(FLOW_HOME)/platforms/asap7

# Port registers must lie within 5% of the period or 30 ps of the mean
# arrival, whichever is larger, as the sign-off command's timing help
# gives the bar for ASAP7.
set share 0.05
set least 30.0

# reset and scan ports, whose registers are listed apart
set control_ports {rst_n scan_en scan_in*}

proc corner_libraries {platform corner} {
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach stem [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        SEQ_${flavour}_${corner}_nldm_220123.lib] {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_$stem
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  return $libraries
}

proc final_parasitics {level corner} {
  set signoff build/signoff/$level/parasitics/$corner.spef
  if {[file exists $signoff]} {
    return $signoff
  }
  set flow build/flow/$level/final/6_final.spef
  if {[file exists $flow]} {
    return $flow
  }
  error "$level has no parasitics for $corner ($signoff or $flow)"
}

# the measured clock pins, by register
proc register_of {pins} {
  set found {}
  dict for {pin corners} $pins {
    dict set found [get_full_name [$pin instance]] $pin
  }
  return $found
}

proc port_registers {registers inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

run_check $check {
  set database [level_database $level]
  if {![file exists $database]} {
    error "$level has no database $database"
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $platform $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $database

  # parasitics before the constraints, which ask for arrivals
  if {$stage eq "final"} {
    foreach corner $corners {
      read_parasitics [final_parasitics $level $corner] -corner $corner
    }
    set wires extracted
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  source constraints/$level.sdc
  set_propagated_clock [all_clocks]

  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    error "$level: clk reaches no register through a propagated tree"
  }
  set registers [register_of $pins]
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set limit [expr {max($share * $period, $least)}]
  set reference ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference [get_full_name [$::clock_arrival::chosen($key) instance]]
  }

  set data_inputs {}
  set control_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set port_name [get_full_name $port]
    if {$port_name eq "clk"} continue
    set control 0
    foreach pattern $control_ports {
      if {[string match $pattern $port_name]} {
        set control 1
      }
    }
    if {$control} {
      lappend control_inputs $port
    } else {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  set scan_outputs {}
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} {
      lappend scan_outputs $port
    } else {
      lappend data_outputs $port
    }
  }
  set data [port_registers $registers $data_inputs $data_outputs]
  set control {}
  foreach register [port_registers $registers $control_inputs $scan_outputs] {
    if {$register ni $data} {
      lappend control $register
    }
  }
  set groups [dict create data $data control $control]

  note "$level, $wires, mode func, period [format %.1f $period] ps, limit [format %.2f $limit] ps from the mean"
  note "[dict size $registers] registers measured, [llength $data] at data ports, [llength $control] more behind rst_n and the scan ports alone"
  note "reference register of the constraints: $reference"
  note [format "%-7s %-8s %10s %10s %10s %10s %10s %10s %10s" corner ports registers mean earliest latest spread "worst off" reference]
  set failures {}
  set worst {data 0.0 control 0.0}
  foreach corner $corners {
    set mean [expr {[dict get $means $corner] * 1e12}]
    set reference_latency [expr {$reference eq "" ? "nan" : [dict get $pins [dict get $registers $reference] $corner] * 1e12}]
    foreach group {data control} {
      set latencies {}
      set offsets {}
      foreach register [dict get $groups $group] {
        set latency [expr {[dict get $pins [dict get $registers $register] $corner] * 1e12}]
        lappend latencies $latency
        lappend offsets [list [expr {abs($latency - $mean)}] $register $latency]
      }
      if {![llength $latencies]} {
        note [format "%-7s %-8s %10d" $corner $group 0]
        continue
      }
      set far [lindex [lsort -real -index 0 -decreasing $offsets] 0]
      set earliest [tcl::mathfunc::min {*}$latencies]
      set latest [tcl::mathfunc::max {*}$latencies]
      note [format "%-7s %-8s %10d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $group [llength $latencies] \
        $mean $earliest $latest [expr {$latest - $earliest}] [lindex $far 0] $reference_latency]
      if {[lindex $far 0] > [dict get $worst $group]} {
        dict set worst $group [lindex $far 0]
      }
      if {[lindex $far 0] > $limit} {
        set over 0
        foreach entry $offsets {
          if {[lindex $entry 0] > $limit} {
            incr over
          }
        }
        lappend failures [format "%s %s %s: %d port registers over, worst %s at %.1f ps against a mean of %.1f ps" \
          $level $corner $group $over [lindex $far 1] [lindex $far 2] $mean]
      }
    }
  }
  note "latencies in ps, each the midpoint of the early and late arrival of the active edge, as at_mean_arrival takes them"
  set figure [format "%s %.1f ps at data ports and %.1f ps behind reset and scan from the mean (limit %.2f ps)" \
    $level [dict get $worst data] [dict get $worst control] $limit]
  finish $check $failures [list $figure]
}
