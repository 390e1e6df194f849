# -----------------------------------------------------------------------------
# macros.tcl : SRAM columns, halos and channel blockages
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set halo    $::env(MACRO_HALO)

# The macro of a wrapper instance, found by name among the block's macros
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no macro in $wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Lower left corner on the placement grid, counted from the core origin
proc place_on_grid {inst x y orientation} {
  set site [find_site $::env(SITE)]
  set step_x [ord::dbu_to_microns [$site getWidth]]
  # The SRAM pins sit 0.060 um above the macro origin and the M4 tracks lie at
  # 0.012 + 0.048k um, so the macros step by 2.16 um (eight rows, 45 tracks) to
  # keep every pin on a track; the router stops on pins off the tracks.
  set step_y 2.16
  set x [expr {$::core_lx + floor(($x - $::core_lx) / $step_x + 1e-6) * $step_x}]
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Column A: reply buffer north, descriptor store south, pins west
# =============================================================================

set rbuf_lo    [find_macro u_rbuf_lo]
set rbuf_hi    [find_macro u_rbuf_hi]
set desc_store [find_macro u_desc_store]
lassign [macro_size $rbuf_lo]    rbuf_width rbuf_height
lassign [macro_size $desc_store] store_width store_height

set column_a [expr {$core_lx + $::env(WEST_BAND)}]
set needed   [expr {2 * $rbuf_height + $store_height + 2 * (2 * $halo)}]
if {$needed > $core_uy - $core_ly} {
  error "macros: column A needs $needed um of core height"
}
place_on_grid $rbuf_lo    $column_a [expr {$core_uy - $rbuf_height}] R0
place_on_grid $rbuf_hi    $column_a [expr {$core_uy - 2 * $rbuf_height - 2 * $halo}] R0
place_on_grid $desc_store $column_a $core_ly R0

# =============================================================================
# Column B: tag banks at both ends of the table channel, pins west
# =============================================================================

set tag_bank0 [find_macro u_tag_bank0]
set tag_bank1 [find_macro u_tag_bank1]
lassign [macro_size $tag_bank0] bank_width bank_height

set column_b [expr {$column_a + $rbuf_width + $::env(TABLE_CHANNEL)}]
place_on_grid $tag_bank0 $column_b [expr {$core_uy - $bank_height}] R0
place_on_grid $tag_bank1 $column_b $core_ly R0

# =============================================================================
# East region: checkpoints north, window south, pins west to the iterators
# =============================================================================

set ckpt_lo [find_macro u_ckpt_lo]
set ckpt_hi [find_macro u_ckpt_hi]
set window  [find_macro u_window]
lassign [macro_size $ckpt_lo] ckpt_width ckpt_height

set column_east [expr {$core_ux - $ckpt_width}]
place_on_grid $ckpt_lo $column_east [expr {$core_uy - $ckpt_height}] R0
place_on_grid $ckpt_hi $column_east [expr {$core_uy - 2 * $ckpt_height - 2 * $halo}] R0
place_on_grid $window  $column_east $core_ly R0

# =============================================================================
# Channel blockages
# =============================================================================

# Gaps narrower than the limit between two macros, or between a macro and the
# core edge, take no cells: their rows are too short for taps and the router
# needs them to reach the macro pins.
proc block_region {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.01 && $y2 - $y1 > 0.01} {
    odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]
  }
}

set narrow  $::env(NARROW_CHANNEL)
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

foreach box $boxes {
  lassign $box lx ly ux uy
  if {$core_uy - $uy < $narrow} { block_region $lx $uy $ux $core_uy }
  if {$ly - $core_ly < $narrow} { block_region $lx $core_ly $ux $ly }
  if {$core_ux - $ux < $narrow} { block_region $ux $ly $core_ux $uy }
  if {$lx - $core_lx < $narrow} { block_region $core_lx $ly $lx $uy }
  foreach other $boxes {
    lassign $other olx oly oux ouy
    set overlap_x [expr {min($ux, $oux) - max($lx, $olx)}]
    set overlap_y [expr {min($uy, $ouy) - max($ly, $oly)}]
    if {$overlap_x > 0 && $oly >= $uy && $oly - $uy < $narrow} {
      block_region [expr {min($lx, $olx)}] $uy [expr {max($ux, $oux)}] $oly
    }
    if {$overlap_y > 0 && $olx >= $ux && $olx - $ux < $narrow} {
      block_region $ux [expr {min($ly, $oly)}] $olx [expr {max($uy, $ouy)}]
    }
  }
}
