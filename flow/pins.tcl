# -----------------------------------------------------------------------------
# pins.tcl : pin order on the west and east edges
# -----------------------------------------------------------------------------

# Bits of one port, low bit first, found among the block's terminals
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string first "$name\[" $bterm_name] == 0} {
      lappend bits $bterm_name
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name"
  }
  return [lsort -dictionary $bits]
}

# Track centres of a horizontal layer, from the grid that make_tracks wrote
proc track_y {layer y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridY] 0]]
  set pitch  [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  return [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
}

# Groups of ports placed from north to south at one pitch, layers taken in
# turn, with a gap between groups
proc place_edge {edge top groups pitch layers gap} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [ord::dbu_to_microns [$die xMin]] : [ord::dbu_to_microns [$die xMax]]}]
  set y $top
  set index 0
  foreach group $groups {
    foreach port $group {
      foreach bit [port_bits $port] {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        place_pin -pin_name $bit -layer $layer \
          -location [list $x [track_y $layer $y]] \
          -pin_size [list [expr {10 * $width}] $width] \
          -force_to_die_boundary
        set y [expr {$y - $pitch}]
        incr index
      }
    }
    set y [expr {$y - $gap}]
  }
  return $y
}

proc group_length {groups pitch gap} {
  set count 0
  foreach group $groups {
    foreach port $group {
      incr count [llength [port_bits $port]]
    }
  }
  return [expr {$count * $pitch + ([llength $groups] - 1) * $gap}]
}

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]

# =============================================================================
# West edge
# =============================================================================

# The transport engine's order from north to south, each bus low bit first
set west_groups {
  {reply_valid reply_ready reply_tag reply_offset reply_bytes reply_last reply_data}
  {readreq_valid readreq_ready readreq_data}
  {hostwr_valid hostwr_credit hostwr_addr hostwr_be hostwr_data}
  {descreq_valid descreq_ready descreq_addr descrsp_valid descrsp_data}
}
set west_length [group_length $west_groups $::env(WEST_PIN_PITCH) $::env(WEST_BUS_GAP)]
if {$west_length > $die_height} {
  error "pins: west edge needs $west_length um of $die_height"
}
place_edge west [expr {($die_height + $west_length) / 2.0}] $west_groups \
  $::env(WEST_PIN_PITCH) $::env(WEST_PIN_LAYERS) $::env(WEST_BUS_GAP)

# =============================================================================
# East edge
# =============================================================================

# core_clk at the middle, the register port north of it, scan south of it
set north_groups {
  {csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata}
  {reg_rst_n}
  {reg_clk}
}
set south_groups {
  {scan_clk}
  {core_rst_n}
  {scan_mode scan_en scan_in scan_out}
}
set east_pitch  $::env(EAST_PIN_PITCH)
set clock_gap   $::env(CLOCK_PIN_GAP)
set middle      [expr {$die_height / 2.0}]

set north_top [expr {$middle + $clock_gap + [group_length $north_groups $east_pitch $clock_gap]}]
place_edge east $north_top $north_groups $east_pitch $::env(EAST_PIN_LAYERS) $clock_gap
place_edge east $middle {{core_clk}} $east_pitch $::env(EAST_PIN_LAYERS) $clock_gap
place_edge east [expr {$middle - $clock_gap}] $south_groups $east_pitch $::env(EAST_PIN_LAYERS) $clock_gap
