# Timing model of the final layout at one corner
#
# Each corner is written in a session of its own. With several corners loaded
# the fast model took the slow clock-to-output, which hides hold misses at the
# top. The constraints have no set_driving_cell here, because the model would
# otherwise count the input driver into every arc.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name iocu_$::env(HANDOFF_CORNER) -cell_name iocu $::env(HANDOFF_LIB)
