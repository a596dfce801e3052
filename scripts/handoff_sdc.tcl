# One mode's constraints as sign-off reads them, written out with the reference pins resolved

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
