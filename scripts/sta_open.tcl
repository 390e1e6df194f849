# -----------------------------------------------------------------------------
# sta_open.tcl : one corner of a layout for the own checks
# -----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
  error "no design $design"
}
switch -- [file extension $design] {
  .odb {
    read_db $design
  }
  .def {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $design
  }
  .v {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN_TOP)
  }
  default {
    error "unknown design format $design"
  }
}

# Clocks are propagated through the tree as built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set ::parasitics "SPEF"
} elseif {[file extension $design] eq ".v"} {
  # A netlist has no placement, so its wires carry no load
  set ::parasitics "no wire load"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement
  set ::parasitics "placement estimate"
}

set ::block  [ord::get_db_block]
set ::corner $::env(CHECK_CORNER)

proc result_file {} {
  return [open $::env(CHECK_RESULT) w]
}
