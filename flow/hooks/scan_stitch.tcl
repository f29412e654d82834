# Scan chains
# The chains are stitched by location once the placer has given every flop a first place. The
# core flops are cut into SCAN_CHAINS_CORE regions of equal count (columns of equal count, each
# cut into rows), and each region is walked in bands that turn at each end, starting from the
# south edge where the scan ports are. The APB flops form one more chain. No chain ends on a flop
# that takes data from the other clock, so no synchronizer's first stage drives a scan output.
# SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set band_height [ord::microns_to_dbu 2.16]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Clock ports of the registers in the logic cone ahead of a net
proc cone_clocks {net} {
  global cone_memo
  if {$net eq "NULL"} {
    return {}
  }
  if {[info exists cone_memo($net)]} {
    return $cone_memo($net)
  }
  set cone_memo($net) {}
  set clocks {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm clk]
    }
    if {$clock_pin ne "NULL"} {
      lappend clocks [clock_root $clock_pin]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend clocks {*}[cone_clocks [$input getNet]]
      }
    }
  }
  set cone_memo($net) [lsort -unique $clocks]
  return $cone_memo($net)
}

proc takes_other_clock {flop clock} {
  foreach source [cone_clocks [[$flop findITerm D] getNet]] {
    if {$source ne $clock} {
      return 1
    }
  }
  return 0
}

# Flops sorted by one coordinate of their place (0 for x, 1 for y)
proc sort_by_place {flops axis} {
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] $axis] $flop}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Flops in bands of equal height, walked east and west in turn
proc serpentine {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_even {items parts} {
  set groups {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk      { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default  { utl::error FLW 930 "scan flop [$inst getName] has no clock from clk or apb_pclk" }
  }
}

# Regions of the core flops
set core_chains $::env(SCAN_CHAINS_CORE)
set columns [expr {int(sqrt($core_chains))}]
set rows [expr {$core_chains / $columns}]
set chains {}
foreach column [split_even [sort_by_place $core_flops 0] $columns] {
  foreach region [split_even [sort_by_place $column 1] $rows] {
    lappend chains [list clk [serpentine $region $band_height]]
  }
}
lappend chains [list apb_pclk [serpentine $apb_flops $band_height]]

# Stitching
set scan_enable [port_net [$block findBTerm scan_en]]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
set index 0
set all_flops {}
set old_scan_out_nets {}
set old_scan_out_names {}
foreach chain $chains {
  lassign $chain clock flops

  # the nearest flop that takes no data from the other clock goes to the end
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [takes_other_clock [lindex $flops $last] $clock]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 933 "every flop of the $clock chain takes data from another clock"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [port_net [$block findBTerm "scan_in\[$index\]"]]
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN] "scan_chain${index}_$position"]
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL"} {
    lappend old_scan_out_nets $old_net
    lappend old_scan_out_names [$old_net getName]
  }

  lappend all_flops {*}$flops
  puts $report [format "%-6d %-9s %6d  %s ... %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
if {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  utl::error FLW 931 "scan_in\[$index\] is left without a chain"
}

# Scan enable tree
# The enable pins are taken in chain order, so each buffer drives neighbours. Levels of
# buffers are added until the port drives no more than the fanout.
set fanout 32
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set loads [lmap flop $all_flops {$flop findITerm SE}]
set level 0
while {[llength $loads] > $fanout} {
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_en_${level}_$count"]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach load $group {
      $load connect $net
      lassign [[$load getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr count
  }
  puts $report "scan_en level $level: $count buffers"
  set loads $inputs
  incr level
}
foreach load $loads {
  $load connect $scan_enable
}
close $report

# The ties and buffers that drove the scan outputs now drive nothing. They are taken out here,
# each string from the port's end: the old net keeps the port's name, and a buffer left on it
# would stand in the written netlist as a second driver of the port.
set removed_ties 0
foreach net $old_scan_out_nets {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|TIE|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_ties
    set net $input_net
  }
}
foreach name $old_scan_out_names {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 934 "the old net $name of a scan output still has a driver"
  }
}
utl::info FLW 935 "$removed_ties tie and buffer cells of the scan outputs removed"
eliminate_dead_logic
utl::info FLW 932 "$index scan chains stitched, [llength $all_flops] flops, $level levels of scan enable buffers"
