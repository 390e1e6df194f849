# -----------------------------------------------------------------------------
# scenes.tcl : both corners and both modes in one session
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

# Libraries of each corner
set ::corner_libs(slow) [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set ::corner_libs(fast) [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]

foreach lib [concat $::corner_libs(slow) $::env(FAST_LIBS)] {
  read_liberty $lib
}

proc mode_sdc {mode} {
  return [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
}

# A scene for each mode and corner, named MODE_CORNER
proc define_scenes {modes} {
  foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
}

# Reading the constraints again lets the port budgets follow a built tree
proc reread_constraints {modes} {
  foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
}

proc save_stage {name} {
  write_db  $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
