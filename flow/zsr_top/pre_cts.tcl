# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default clock wire; the top's tree spans the whole die.
set_wire_rc -clock -layer M5

# The reset stages of lanes 1 to 3 and of the stream unit stand beside
# their partitions, up to 800 um east of the rest of the top's registers.
# On the register tree they stretched it across the die (1,200 ps of
# latency at the east end), so they leave the clock net here and join the
# clock pin of the partition beside them after the tree is built.
#
# The first done registers of lanes 1 to 3 are held at their lane's done
# pins (pre_global_place.tcl), 300 to 800 um east of the sequencer side.
# On an east leaf of the register tree lane 3's was clocked 337 ps after
# the second done register beside the sequencer, and the done path missed
# by 137.1 ps (top-cts-12). They leave the clock net too and join the net
# of their own lane's clock pin after the tree, about 220 ps ahead of the
# lane's registers, from which they capture, and of the top's, so that the
# 800 um to the sequencer gets that time. On the lane's reset-stage chain,
# which ends at the lane's register latency, lane 3's done path still
# missed by 101.3 ps at global route (top-cts-14). The op registers stay
# on the tree: on the chain they capture the sequencer's 800 um path early
# (-109.1 ps, top-cts-13).
set ::zsr_stage_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^g_partition_reset\\?\[[1-4]\\?\]\.u_reset\.stage} $name]} {
    set partition ""
  } elseif {[regexp {^u_lane_stage([1-3])\.done_\w+_mid} $name -> lane]} {
    set partition u_lane$lane
  } else {
    continue
  }
  if {![[$inst getMaster] isSequential]} { continue }
  set pin [$inst findITerm CLK]
  lappend ::zsr_stage_clocks [list $name [[$pin getNet] getName] $partition]
  $pin disconnect
}
set done_stages [llength [lsearch -all -index 2 -not $::zsr_stage_clocks {}]]
if {$done_stages != 6} {
  utl::error FLW 974 "$done_stages first done registers of lanes 1 to 3 found, not 6"
}
puts "pre_cts: [llength $::zsr_stage_clocks] partition reset stages and first done registers taken off the clock net"
