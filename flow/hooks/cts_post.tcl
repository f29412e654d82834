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

# Stage pairs on one tree net
# The second gate of each pair takes the net that feeds the first.
foreach pair $::stage_pairs {
  lassign [lmap name $pair {[$block findInst $name] findITerm CLK}] first_clock second_clock
  set shared [$first_clock getNet]
  if {[$second_clock getNet] ne $shared} {
    $second_clock disconnect
    $second_clock connect $shared
  }
  utl::info FLW 946 "[join $pair { and }] clocked from [$shared getName]"
}

# Delay at the clock root
# The die balances its neighbours to the block's mean clock arrival at the registers, which a new
# tree does not keep by itself. A delay cell between the clock port and the root buffer moves
# every sink by as much, and is chosen from the routed layout's mean against the die's figure.
if {$::env(CLOCK_ROOT_DELAY_CELL) ne ""} {
  set port_net [[$block findBTerm clk] getNet]
  set root_inputs [lmap iterm [$port_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $root_inputs] != 1} {
    utl::error FLW 948 "the clock port drives [llength $root_inputs] pins, not one root buffer"
  }
  set root_input [lindex $root_inputs 0]
  set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_DELAY_CELL)] clock_root_delay]
  set delayed [odb::dbNet_create $block clock_root_delayed]
  $delayed setSigType CLOCK
  $root_input disconnect
  [$delay_cell findITerm A] connect $port_net
  [$delay_cell findITerm Y] connect $delayed
  $root_input connect $delayed
  lassign [[$root_input getInst] getLocation] x y
  $delay_cell setLocation $x $y
  $delay_cell setPlacementStatus PLACED
  set_dont_touch [get_cells clock_root_delay]
  utl::info FLW 949 "$::env(CLOCK_ROOT_DELAY_CELL) clock_root_delay ahead of [[$root_input getInst] getName]"
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Constraints again, now that port budgets can count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
source [file join [file dirname [info script]] hold_margins.tcl]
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
