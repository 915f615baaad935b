# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Ports that stand exactly on a partition pin
# The segment that post_detail_route.tcl draws inside each shared pin shape
# stops extraction (ODB-0420, "tilepin inside iterm", top-route-5). The
# shapes connect by themselves, so each such net loses that segment here,
# after the routed check and before the final database is written.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1} continue
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock]} continue
  set pin [[lindex $iterms 0] getBBox]
  set shared 0
  foreach bpin [[lindex $bterms 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$pin xMin] && [$box yMin] == [$pin yMin] && [$box xMax] == [$pin xMax] && [$box yMax] == [$pin yMax]} {
        set shared 1
      }
    }
  }
  if {$shared} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "pre_final_report: $removed port nets left to their shared pin shapes"
