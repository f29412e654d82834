# SRAM clock pins onto the register tree
# Each bank gets a buffer of its own beside its clock pin (25 fF), fed from the net two levels
# ahead of the leaf buffer that stands nearest the pin. The bank is then clocked about one
# buffer ahead of the child logic beside it. Every bank input needs 50 ps of hold, which the
# flops' clock-to-output alone does not give, while the input paths from the ingress registers
# have time to spare and the read data gains it.

proc register_clock_pin {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^(SDF|DFF|DHL|DLL)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets of the tree below a net, those behind an inversion left out
proc upright_leaf_nets {root} {
  set leaves {}
  set pending [list [list $root 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[register_clock_pin $iterm]} {
        set is_leaf 1
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
          }
        }
      }
    }
    if {$is_leaf && !$inverted && [net_driver $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set source {}
  set best_distance {}
  foreach net [upright_leaf_nets [$block findNet $net_name]] {
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set source $net
      set best_distance $distance
    }
  }
  if {$source eq {}} {
    utl::error FLW 942 "no leaf net of $net_name for $inst_name"
  }
  for {set level 0} {$level < 2} {incr level} {
    set driver [net_driver $source]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }

  # The buffer stands just outside the keep-out, level with the pin, on the logic's side.
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  set keepout [$sram getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= $pin_y && [$box yMax] >= $pin_y} {
      set keepout $box
    }
  }
  set gap [ord::microns_to_dbu 0.5]
  if {$pin_x > [[$sram getBBox] xMin] + [[$sram getBBox] getDX] / 2} {
    set buffer_x [expr {[$keepout xMax] + $gap}]
  } else {
    set buffer_x [expr {[$keepout xMin] - $gap - [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$inst_name clocked by [$buffer getName] from [$source getName]"
  incr index
}
detailed_placement
set_dont_touch [get_cells sram_clock_buffer_*]

source [file join [file dirname [info script]] scan_reorder.tcl]

# Constraints again, now that port budgets can count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
