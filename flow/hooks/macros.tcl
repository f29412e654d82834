# SRAM columns
# Each child's two banks stand stacked at the middle of its own core edge, flush with it, so
# that no short row is left between macro and edge. Child A's pins face east and child B's
# face west, towards the reduction at the centre.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The lowest pin of a bank sits 48 nm above its edge, too close to the bank below for the
# router. The banks of a stack stand ten M4 tracks apart, so that both stay on the track grid.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set bank_gap [expr {10 * $m4_pitch}]

set sram_pattern {u_child_([ab])[./]u_bank([01])[./]}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $sram_pattern [$inst getName] -> child bank]} {
    utl::error FLW 901 "macro [$inst getName] belongs to no child bank"
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # bank 0 below the middle, bank 1 above, on row boundaries
  set stack_bottom [expr {$core_center_y - $height - $bank_gap / 2}]
  set stack_bottom [expr {[$core yMin] + (($stack_bottom - [$core yMin]) / $row_height) * $row_height}]
  set y [expr {$stack_bottom + $bank * ($height + $bank_gap)}]

  if {$child eq "a"} {
    set x [$core xMin]
    set orientation MY
  } else {
    set x [expr {[$core xMax] - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation
  incr sram_count
}
if {$sram_count != 4} {
  utl::error FLW 902 "expected four SRAM macros, found $sram_count"
}

# Keep-outs
# No cell may stand within MACRO_ROWS_HALO of a stack, so that the router reaches the
# 521 pins of each bank on M4. Rows there are also cut by the tap step.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach child {a b} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "u_child_${child}\[./\]" [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set x_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set keepout [list [expr {max($x_low - $halo_x, [$core xMin])}] [expr {$y_low - $halo_y}] \
    [expr {min($x_high + $halo_x, [$core xMax])}] [expr {$y_high + $halo_y}]]
  odb::dbBlockage_create $block {*}$keepout
  utl::info FLW 903 "keep-out of child $child: [lmap value $keepout {ord::dbu_to_microns $value}] um"
}
