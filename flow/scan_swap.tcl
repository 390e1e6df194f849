# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by scan flops
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/open.tcl
open_design $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Synchronizers
# =============================================================================

# Flops inside the synchronizer wrappers stay plain. The wrappers are kept
# modules in the synthesized netlist, which names their instances.
set netlist [open $::env(NETLIST)]
set skip_prefixes {}
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> module instance]} {
    foreach wrapper $::env(SCAN_SKIP) {
      if {$module eq $wrapper || [string match "${wrapper}\[\$_\]*" $module]} {
        lappend skip_prefixes "$instance/"
      }
    }
  }
}
close $netlist
puts "scan_swap: [llength $skip_prefixes] synchronizer instances keep plain flops"

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_synchronizer {name} {
  set name [plain_name $name]
  foreach prefix $::skip_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Swap
# =============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name, so
# that equivalence pairs the registers. The masters differ in their pins, so
# each flop is made anew in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master_name"
  }

  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN VDD VSS} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"

save_stage 3_scan_swap
