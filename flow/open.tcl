# -----------------------------------------------------------------------------
# open.tcl : libraries, design and constraints for each stage
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# A stage starts from the netlist or from the previous stage's database
proc open_design {source} {
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $source
    link_design $::env(DESIGN_TOP)
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_FILE)
}

# Database and DEF of a stage's result
proc save_stage {name} {
  write_db  $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}
