# Placement and clock checks of the ECO against its start database:
#   ECO1_START=start.odb ECO1_END=eco.odb openroad -no_init -exit flow/eco1/check.tcl
# Cells of the start that the ECO moved, turned or removed must stay within
# ECO1_LIMIT percent (2) of the start's cells, and every new flop must hang
# on a leaf net of the start's clock tree. Fill cells are left out on both
# sides, because every routing round removes them and fills again.
set limit [expr {[info exists ::env(ECO1_LIMIT)] ? $::env(ECO1_LIMIT) : 2.0}]
set failures 0

proc report {pass text} {
  if {$pass} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "FAIL  $file holds no design"
    exit 1
  }
  return [$chip getBlock]
}

set start [load_block $::env(ECO1_START)]
set end [load_block $::env(ECO1_END)]

# moved cells
set cells 0
set moved {}
foreach inst [$start getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  incr cells
  set other [$end findInst [$inst getName]]
  if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  }
}
set allowed [expr {int(floor($cells * $limit / 100.0))}]
foreach name [lrange $moved 0 9] {
  puts "moved: $name"
}
report [expr {[llength $moved] <= $allowed}] \
  "[llength $moved] of $cells cells of the start moved, turned or removed, $allowed allowed ($limit%)"

# new flops
set added 0
set flops 0
foreach inst [$end getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$start findInst [$inst getName]] ne "NULL"} { continue }
  incr added
  if {![[$inst getMaster] isSequential]} { continue }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    report 0 "[$inst getName] has no clock"
    continue
  }
  set old [$start findNet [$net getName]]
  set driver [$net getFirstOutput]
  set leaf [expr {$old ne "NULL" && $driver ne "NULL" && [$old getSigType] eq "CLOCK"}]
  if {$leaf} {
    set buffer [$driver getInst]
    set old_buffer [$start findInst [$buffer getName]]
    set leaf [expr {[string match BUF* [[$buffer getMaster] getName]] && $old_buffer ne "NULL"
      && [[$old_buffer getFirstOutput] getNet] eq $old}]
  }
  report $leaf "[$inst getName] is clocked by [$net getName], a leaf net of the start's tree"
}
puts "$added cells added, $flops of them flops"

if {$failures} {
  puts "eco1 check: $failures failed"
  exit 1
}
puts "eco1 check: passed"
