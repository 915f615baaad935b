# The constraints of one mode (SIGNOFF_MODE), written out as plain SDC from
# the final database with its extracted parasitics at the slow corner, as
# sign-off reads them. The reference register of the port budgets is
# then chosen as in sign-off's slow session.
set libraries $::env(SLOW_LIB_FILES)
if {[info exists ::env(ZSR_PARTITION_LIBS)]} {
  set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ZSR_PARTITION_LIBS)]
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ZSR_HANDOFF_DB)
read_spef $::env(ZSR_HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(ZSR_HANDOFF_SDC)
write_sdc -no_timestamp $::env(ZSR_HANDOFF_OUT)
utl::info FLW 1150 "$::env(SIGNOFF_MODE) constraints written to $::env(ZSR_HANDOFF_OUT)"
