source [file join [file dirname [info script]] common.tcl]
set check cell-estimates

# A level fails above twice its planned size, the ratio of the partitions'
# locked cell limits to the plan. The requirements' total is printed beside
# the measured one and is not judged here.
set planned {zsr_lane 55000 zsr_stream 73000 zsr_top 11700}
set tolerance 2.0
set design_estimate 126000

proc locked_cells {level} {
  set path signoff/$level.limits.toml
  if {![file exists $path]} {
    error "no $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^cells\s*=\s*([0-9_]+)\s*$} $text -> cells]} {
    error "$path gives no cells"
  }
  return [string map {_ ""} $cells]
}

run_check $check {
  set failures {}
  set figures {}
  note [format "%-12s %10s %10s %8s %10s %8s %10s" level cells planned ratio locked ratio physical]
  set whole 0
  foreach level $levels {
    set block [open_block $level]
    set cells 0
    set physical 0
    foreach inst [$block getInsts] {
      switch [cell_class [$inst getMaster]] {
        logic { incr cells }
        physical { incr physical }
      }
    }
    set size [dict get $planned $level]
    set locked [locked_cells $level]
    set ratio [expr {double($cells) / $size}]
    note [format "%-12s %10d %10d %8.2f %10d %8.2f %10d" $level $cells $size $ratio $locked \
      [expr {double($cells) / $locked}] $physical]
    lappend figures [format "%s %d cells, %.2fx" $level $cells $ratio]
    if {$ratio > $tolerance} {
      lappend failures [format "%s %.2f times its planned %d" $level $ratio $size]
    }
    incr whole [expr {($level eq "zsr_lane" ? 4 : 1) * $cells}]
  }
  note [format "%-12s %10d %10s %8.2f" whole $whole "" [expr {double($whole) / $design_estimate}]]
  note "logic cells only: fill, decap and tap cells (physical) and macros are not counted; the whole design counts four lanes"
  note "the whole design's ratio is to the requirements' estimate of $design_estimate cells"
  lappend figures "whole design $whole cells" "limit ${tolerance}x the planned size"
  finish $check $failures $figures
}
