# Every flop but those of the synchronizers becomes a scan flop. SDFH has
# only QN, like the DFFHQN that synthesis maps to, so the function holds
# while scan_en is low and each chain inverts from stage to stage. The
# synchronizers are kept by name whatever their cell, because the top's
# reset synchronizers are DFFASRHQN, which has no scan twin.
set block [ord::get_db_block]
set db [ord::get_db]

set synchronizers [dict create]
set list [open $::env(RESULTS_DIR)/synchronizers.txt]
foreach wire [split [read $list] "\n"] {
  if {$wire ne ""} {
    dict set synchronizers $wire 1
  }
}
close $list

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  # the database escapes the brackets of generate names, the list does not
  set register [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
  if {[dict exists $synchronizers $register]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    utl::error FLW 930 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  # swapMaster refuses masters with more pins, so the flop is rebuilt
  # under its own name.
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    odb::dbITerm_connect [$scan findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan findITerm SE] $scan_en
  incr swapped
}
utl::info FLW 932 "scan flops: $swapped, synchronizer flops kept: $kept"
