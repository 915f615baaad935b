# A copy of a block with one M6 strap of VDD laid across its lowest band,
# the bad input of the band check.
read_db $::env(ZSR_BANDS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set period [expr {round($::env(ZSR_BAND_PERIOD) * $dbu)}]
set band [expr {$period / 3}]

set low [expr {[$die yMin] + $period - $band + $band / 4}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m6 [$die xMin] $low [expr {[$die xMin] + 10 * $dbu}] [expr {$low + $band / 4}] STRIPE
write_db $::env(ZSR_BANDS_BAD)
