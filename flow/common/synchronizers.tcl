yosys -import

# Registers of the synchronizer wrappers keep their scan-free flops. Their
# wires are listed here under the flat names that synthesis gives them.
scratchpad -set flatten.separator .
foreach file $::env(VERILOG_FILES) {
  read_verilog -defer $file
}
hierarchy -top $::env(DESIGN_NAME)
yosys proc
foreach module {zsr_sync2 zsr_reset_sync} {
  setattr -set zsr_synchronizer 1 */w:* a:src=*/$module.v:* %i
}
flatten
set wires [tee -q -s result.string select -list a:zsr_synchronizer]

set output [open $::env(RESULTS_DIR)/synchronizers.txt w]
foreach line [split [string trim $wires] "\n"] {
  if {$line ne ""} {
    puts $output [join [lrange [split $line /] 1 end] /]
  }
}
close $output
