# Fill cells are left out on both sides, because every routing round
# removes them and fills again.
set limit [expr {[info exists ::env(ZSR_MOVED_LIMIT)] ? $::env(ZSR_MOVED_LIMIT) : 2.0}]

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    puts "FAIL eco_moved: $file holds no design"
    exit 1
  }
  return [[$db getChip] getBlock]
}

proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

set start_block [load_block $::env(ZSR_MOVED_START)]
set end_block [load_block $::env(ZSR_MOVED_END)]
set start [placed_cells $start_block]
set end [placed_cells $end_block]

# cells of the start moved, turned or removed
set moved {}
set removed {}
set resized 0
dict for {name entry} $start {
  if {![dict exists $end $name]} {
    lappend removed $name
    continue
  }
  lassign $entry location orient master
  lassign [dict get $end $name] end_location end_orient end_master
  if {$location ne $end_location || $orient ne $end_orient} {
    lappend moved $name
  }
  if {$master ne $end_master} {
    incr resized
  }
}
set added [expr {[dict size $end] - [dict size $start] + [llength $removed]}]

set total [dict size $start]
set count [expr {[llength $moved] + [llength $removed]}]
set allowed [expr {int(floor($total * $limit / 100.0))}]
foreach name [lrange $moved 0 9] {
  puts "moved    $name"
}
foreach name [lrange $removed 0 9] {
  puts "removed  $name"
}
puts [format "eco_moved: %d of %d cells moved or removed (%.3f%%), %d allowed (%.1f%%): %d moved, %d removed; %d added, %d resized" \
  $count $total [expr {100.0 * $count / $total}] $allowed $limit [llength $moved] [llength $removed] $added $resized]

# leaf nets of the start's tree
# A leaf net is a clock net that a buffer of the tree drives and that
# clocks flops. The ECO may add sinks to it but must leave its driver.
set leaves [dict create]
foreach net [$start_block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      dict set leaves [$net getName] [[$driver getInst] getName]
      break
    }
  }
}

# clock nets of the added flops
set off_leaf {}
set added_flops 0
foreach inst [$end_block getInsts] {
  if {[dict exists $start [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
  incr added_flops
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      set clock [[$iterm getNet] getName]
    }
  }
  set driver ""
  if {$clock ne ""} {
    set output [[$end_block findNet $clock] getFirstOutput]
    if {$output ne "NULL"} {
      set driver [[$output getInst] getName]
    }
  }
  if {![dict exists $leaves $clock] || [dict get $leaves $clock] ne $driver} {
    lappend off_leaf "[$inst getName] on [expr {$clock eq "" ? "no net" : $clock}]"
  }
}
foreach entry [lrange $off_leaf 0 9] {
  puts "off leaf $entry"
}
puts "eco_moved: [expr {$added_flops - [llength $off_leaf]}] of $added_flops added flops on leaf nets of the start's tree"

set failed 0
if {$count > $allowed} {
  puts "FAIL eco_moved: $count of the cells moved or removed, over $allowed ($limit%)"
  set failed 1
}
if {[llength $off_leaf]} {
  puts "FAIL eco_moved: [llength $off_leaf] added flops not on a leaf net of the start's tree"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS eco_moved"
