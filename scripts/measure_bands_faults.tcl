# -----------------------------------------------------------------------------
# measure_bands_faults.tcl : faulty layouts for the band measurement
# -----------------------------------------------------------------------------

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# =============================================================================
# Cell of no known kind
# =============================================================================

set probe ""
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set probe $inst
    break
  }
}
if {$probe eq ""} {
  error "measure_bands_faults: no hold buffer to rename"
}
set name [$probe getName]
$probe rename probe_cell_1
write_db $::env(FAULT_DIR)/unknown_kind.odb
$probe rename $name

# =============================================================================
# No macros
# =============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(FAULT_DIR)/no_macros.odb
