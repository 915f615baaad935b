# A broken ECO result that check.tcl must reject: every thirtieth cell of
# the start one site to the east (about 3% moved), and the new flop clocked
# from the clock port's net instead of a leaf net.
read_db $::env(ECO1_END)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] ne "PLACED"
      || [string match eco1_* [$inst getName]]} { continue }
  incr count
  if {$count % 30 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  }
}
set flop [$block findInst {u_save.u_compressor.u_width.range_escape$_DFFE_PP_}]
set clock [$flop findITerm CLK]
$clock disconnect
odb::dbITerm_connect $clock [[$block findBTerm clk] getNet]
write_db $::env(ECO1_BAD)
