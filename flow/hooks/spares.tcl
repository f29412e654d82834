# Spare cells for metal-only changes
# The groups are added after global placement, among the cells that the placer has spread,
# and the detailed placer legalizes them with the rest.

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Kinds of one group
# Gates are RVT, since they stand idle until a change uses them. The flop takes the flavour
# of the design's flops. The kit has no two-input multiplexer, so AO22 with one of the group's
# inverters stands in for it. The TIEHI is itself a spare, for a change that needs a one.
set gate_flavour R
set group_kinds [list \
  inv_0  INVx2_ASAP7_75t_$gate_flavour \
  inv_1  INVx2_ASAP7_75t_$gate_flavour \
  buf    BUFx2_ASAP7_75t_$gate_flavour \
  nand2  NAND2x1_ASAP7_75t_$gate_flavour \
  nor2   NOR2x1_ASAP7_75t_$gate_flavour \
  aoi21  AOI21x1_ASAP7_75t_$gate_flavour \
  oai21  OAI21x1_ASAP7_75t_$gate_flavour \
  ao22   AO22x1_ASAP7_75t_$gate_flavour \
  flop   DFFHQNx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
  tiehi  TIEHIx1_ASAP7_75t_$gate_flavour \
  tielo  TIELOx1_ASAP7_75t_$gate_flavour]

set group_width 0
dict for {kind master_name} $group_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spare master $master_name is not loaded"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      utl::error FLW 961 "spare master $master_name is barred by $pattern"
    }
  }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}

# Number of groups
# One spare for every hundred logic cells (SPARE_CELLS_PERCENT), where buffers and ties do
# not count as logic.
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(BUF|HB|TIE)} [$master getName]]} {
    incr logic_cells
  }
}
set spares_per_group [expr {[dict size $group_kinds] - 1}]
set wanted_groups [expr {int(ceil($logic_cells * $::env(SPARE_CELLS_PERCENT) / 100.0 / $spares_per_group))}]

# Keep-outs: placement blockages, which cover the macros' halos, and the macros themselves
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Grid
# The pitch starts from the core area per group and shrinks until the grid points clear of
# the keep-outs number at least the groups wanted. Every free point then gets a group, since
# dropping the few beyond the number would leave holes twice the pitch wide.
set core_width [$core dx]
set core_height [$core dy]
set pitch [expr {sqrt(double($core_width) * $core_height / $wanted_groups)}]
while 1 {
  set columns [expr {max(1, int(round($core_width / $pitch)))}]
  set rows [expr {max(1, int(round($core_height / $pitch)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]

      # The group's footprint, one row high and as wide as its cells, must clear the core
      # edge and every keep-out by a row on each side, so that legalizing keeps it out.
      set x_low [expr {$x - $group_width / 2 - $row_height}]
      set x_high [expr {$x + $group_width / 2 + $row_height}]
      set y_low [expr {$y - $row_height}]
      set y_high [expr {$y + 2 * $row_height}]
      set free [expr {$x_low >= [$core xMin] && $x_high <= [$core xMax] && $y_low >= [$core yMin] && $y_high <= [$core yMax]}]
      foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x_high > $left && $x_low < $right && $y_high > $bottom && $y_low < $top} {
          set free 0
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $wanted_groups} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
}

# Row orientation by row origin
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Groups
# Every input is tied to the group's TIELO, the flop's clock too, so that no flop joins the
# clock tree or a scan chain. Outputs stay open.
set index 0
foreach point $points {
  lassign $point center_x y
  set x [expr {$center_x - $group_width / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set orient [dict get $row_orient $y]
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  dict for {kind master} $masters {
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set direction [$iterm getIoType]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$direction eq "INPUT" || ($kind eq "tielo" && $direction eq "OUTPUT")} {
        $iterm connect $tie_net
      }
    }
  }
  incr index
}
global_connect

# Keep through repair and fill
# The flops stay free, because the tree builder stops on a dont_touch cell (ODB-0370). Their
# pins lie on no clock net and no timing path, so neither the tree builder nor repair takes
# them up.
set_dont_touch [get_cells -filter "ref_name !~ DFF*" spare_*]
set_dont_touch [get_nets spare_*_low]

set spares [expr {$index * $spares_per_group}]
utl::info FLW 962 "$index spare groups of $spares_per_group cells ($wanted_groups wanted) on a $columns by $rows grid,\
  pitch [ord::dbu_to_microns [expr {$core_width / $columns}]] x [ord::dbu_to_microns [expr {$core_height / $rows}]] um:\
  $spares spares for $logic_cells logic cells"
