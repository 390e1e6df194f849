# -----------------------------------------------------------------------------
# final.tcl : final database, netlist and extracted parasitics
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_IN)

# =============================================================================
# Checks
# =============================================================================

check_placement -verbose

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "final: $unconnected supply pins unconnected"
}

# =============================================================================
# Database, DEF and netlist
# =============================================================================

# A Verilog module keeps wires and instances in one name space, so a net
# that bears the name of an instance is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "final: $renamed nets renamed apart from their instances"

# Extraction drops the router's patches from the database, so the database
# and the DEF for sign-off are written first.
save_stage 9_final

set physical_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)]
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/9_final.v

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, which serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/9_final.spef

report_design_area
