# The port registers go back to the legalizer and later repair.
set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/port_registers.txt]
foreach name [split [read $list] "\n"] {
  if {$name eq ""} continue
  [$block findInst $name] setPlacementStatus PLACED
}
close $list
