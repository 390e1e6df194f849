# -----------------------------------------------------------------------------
# abstract.tcl : hand-off LEF and timing model of one corner
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(MODEL_FILE)

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
