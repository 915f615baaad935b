# Bad input for the moved-cell check: a copy of the ECO's database with one
# cell in 30 moved right by one site (3.3%), which must fail the 2% limit,
# and the first new flop clocked from the clk port's own net.
read_db $::env(ZSR_MOVED_END)
set block [ord::get_db_block]
set count 0
set shifted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [incr count] % 30} { continue }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$master getWidth] / max(1, [$master getWidth] / [[$master getSite] getWidth])}] $y
  incr shifted
}
puts "shift_cells: $shifted of $count cells moved by one site"
foreach inst [$block getInsts] {
  if {[string match u_regs.u_raw_blocks.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm clk] getNet]
    puts "shift_cells: [$inst getName] on the clk port's net"
    break
  }
}
write_db $::env(ZSR_MOVED_BAD)
