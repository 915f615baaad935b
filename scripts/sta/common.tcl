source [file join [file dirname [info script]] verdict.tcl]
set levels {zsr_lane zsr_stream zsr_top}
set stage [expr {[info exists ::env(ZSR_STAGE)] ? $::env(ZSR_STAGE) : "final"}]
set stage_databases {final 6_final.odb cts 4_cts.odb placed 3_place.odb}
set output [expr {[info exists ::env(ZSR_OUT)] ? $::env(ZSR_OUT) : "build/checks"}]
file mkdir $output
set report_lines {}

# ZSR_DB_<level> names another database of a level, for the bad-input runs
proc level_database {level} {
  if {[info exists ::env(ZSR_DB_$level)] && $::env(ZSR_DB_$level) ne ""} {
    return $::env(ZSR_DB_$level)
  }
  if {![dict exists $::stage_databases $::stage]} {
    error "unknown stage $::stage (final, cts or placed)"
  }
  # a level's last stage, its ECO for the partitions, stands behind final/
  if {$::stage eq "final"} {
    return build/flow/$level/final/6_final.odb
  }
  return build/flow/$level/results/asap7/$level/base/[dict get $::stage_databases $::stage]
}

proc open_block {level} {
  set path [level_database $level]
  if {![file exists $path]} {
    error "$level has no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  return $block
}

# fill, decap and tap cells carry no logic
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return physical
  }
  return logic
}

# The sign-off command writes a flat layout's SPEF with another divider
# when names hold a slash, so the file's own divider is used while reading.
proc read_parasitics {path args} {
  set file [open $path]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} break
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

proc note {line} {
  lappend ::report_lines $line
  puts $line
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# The summary line, or with ZSR_SESSION a result that summary.tcl joins
# with the other sessions of the check.
proc finish {check failures figures} {
  set file [open [file join $::output report.txt] w]
  puts $file [join $::report_lines "\n"]
  close $file
  set file [open [file join $::output result.txt] w]
  puts $file "stage $::stage"
  foreach line $figures {
    puts $file "figure $line"
  }
  foreach line $failures {
    puts $file "failure $line"
  }
  close $file
  lassign [verdict_line $check [list $::stage] $figures $failures] word line
  if {[info exists ::env(ZSR_SESSION)]} {
    exit [expr {[llength $failures] > 0}]
  }
  set file [open [file join $::output summary.txt] w]
  puts $file $line
  close $file
  puts $line
  exit [expr {$word eq "FAIL"}]
}

proc run_check {check body} {
  if {[catch {uplevel 1 $body} message]} {
    finish $check [list "the check could not run: $message"] {}
  }
}
