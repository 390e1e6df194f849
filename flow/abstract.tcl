# -----------------------------------------------------------------------------
# abstract.tcl : hand-off LEF and timing model of one mode and corner
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# One corner a session: with several loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# The faulty case of the model check is a netlist without layout
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $::env(STAGE_IN)
}

# The constraints are the stand-alone ones of the mode and corner, without
# set_driving_cell, which would otherwise be counted into every arc.
read_sdc $::env(ABSTRACT_SDC)
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
}

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(MODE)_$::env(CORNER) $::env(MODEL_FILE)

# The worst setup slack of each input in this session, against which the
# model's setup arcs are set (model_calibrate.tcl)
if {[info exists ::env(FLAT_SLACKS)]} {
  source $::env(FLOW_DIR)/model_slacks.tcl
  write_slacks [input_setup_slacks] $::env(FLAT_SLACKS)
}

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
