# Floorplan and scan check of a placed layout
# Run in OpenROAD: openroad -no_init -exit check_floorplan.tcl, with DEF, LEF_FILES and the
# flow's settings (DIE_AREA, CORE_AREA, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER) in the environment.
# Prints every failure and ends with exit status 1 if there is any.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [ord::microns_to_dbu 0.01]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail "die is [microns [$die dx]] x [microns [$die dy]] um, aspect [format %.3f $aspect], not 1.6:1 with the long edges north and south"
}
set die_setting [lmap value $::env(DIE_AREA) {ord::microns_to_dbu $value}]
set die_layout [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach setting $die_setting layout $die_layout {
  if {abs($setting - $layout) > $tolerance} {
    fail "die [lmap value $die_layout {microns $value}] differs from the flow's DIE_AREA $::env(DIE_AREA)"
    break
  }
}
set core_setting [lmap value $::env(CORE_AREA) {ord::microns_to_dbu $value}]
foreach setting [lrange $core_setting 0 1] layout [list [$core xMin] [$core yMin]] {
  if {abs($setting - $layout) > $tolerance} {
    fail "core origin differs from the flow's CORE_AREA $::env(CORE_AREA)"
  }
}

# Utilization: cells, taps and macros over the core
set cell_area 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $utilization]
if {$utilization < 43.0 || $utilization > 48.0} {
  fail [format "utilization %.1f%% lies outside 43 to 48%% around the 46%% target" $utilization]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# Macros: child A's banks at the west core edge with pins east, child B's at the east edge
# with pins west, bank 1 on top of bank 0
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_child_([ab])[./]u_bank([01])[./]} [$inst getName] -> child bank]} {
    fail "macro [$inst getName] belongs to no child bank"
    continue
  }
  dict set banks $child$bank $inst
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$child eq "a"} {
    if {[$box xMin] != [$core xMin]} {
      fail "[$inst getName] is not flush with the west core edge"
    }
    if {$orientation ne "MY"} {
      fail "[$inst getName] has orientation $orientation, its pins must face east (MY)"
    }
  } else {
    if {[$box xMax] != [$core xMax]} {
      fail "[$inst getName] is not flush with the east core edge"
    }
    if {$orientation ne "R0"} {
      fail "[$inst getName] has orientation $orientation, its pins must face west (R0)"
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "[$inst getName] is not fixed"
  }
}
if {[lsort [dict keys $banks]] ne {a0 a1 b0 b1}} {
  fail "the SRAM banks found are [lsort [dict keys $banks]], not a0 a1 b0 b1"
} else {
  foreach child {a b} {
    set lower [[dict get $banks ${child}0] getBBox]
    set upper [[dict get $banks ${child}1] getBBox]
    # The banks of a stack stand a few M4 tracks apart, at most 1 um.
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap < 0 || $gap > [ord::microns_to_dbu 1.0] || [$upper xMin] != [$lower xMin]} {
      fail "child $child's bank 1 does not stand on bank 0"
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    if {abs(([$upper yMin] + [$lower yMax]) / 2 - $middle) > [ord::microns_to_dbu 1.0]} {
      fail "child $child's stack is not at the middle of its edge"
    }
  }
}

# Keep-outs: a placement blockage over each stack and its halo, and no cell in it
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach child {a b} {
  if {![dict exists $banks ${child}0] || ![dict exists $banks ${child}1]} {
    continue
  }
  set lower [[dict get $banks ${child}0] getBBox]
  set upper [[dict get $banks ${child}1] getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {max([$lower xMin] - $halo_x, [$core xMin])}] [expr {[$lower yMin] - $halo_y}] \
    [expr {min([$lower xMax] + $halo_x, [$core xMax])}] [expr {[$upper yMax] + $halo_y}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers child $child's stack and its halo"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] stands in child $child's keep-out"
      }
      incr intruders
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells stand in child $child's keep-out"
  }
}

# Pins: edge and layers by interface
set pin_rules {
  {par_*}                   north {M5 M7}
  {fh_out_*}                north {M5 M7}
  {cha_up_*}                west  {M4}
  {cha_dn_*}                west  {M6}
  {chb_up_*}                east  {M4}
  {chb_dn_*}                east  {M6}
  {loc_* det_* fh_in_* apb_* clk rst_n scan_* test_mode} south {M5 M7}
}
proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set pin_x {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
    continue
  }
  if {[llength $boxes] != 1} {
    fail "port $name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set edge [pin_edge $box $die]
  set layer [[$box getTechLayer] getName]
  set rule_found 0
  foreach {patterns rule_edge rule_layers} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_found 1
        break
      }
    }
    if {$rule_found} {
      break
    }
  }
  if {!$rule_found} {
    fail "port $name has no edge in the floorplan"
  } elseif {$edge ne $rule_edge || $layer ni $rule_layers} {
    fail "port $name is on the $edge edge on $layer, not on the $rule_edge edge on [join $rule_layers { or }]"
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[lsort [dict keys $supply_layers]] ne {M9}} {
  fail "supply pins lie on [lsort [dict keys $supply_layers]], not on M9 alone"
}

# The clock at the middle of the south edge, each fronthaul bit at one x on both edges
if {[dict exists $pin_x clk]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs([dict get $pin_x clk] - $middle) > [ord::microns_to_dbu 1.0]} {
    fail "clk is [microns [expr {[dict get $pin_x clk] - $middle}]] um off the middle of the south edge"
  }
}
set misaligned 0
for {set bit 0} {$bit < 512} {incr bit} {
  if {![dict exists $pin_x "fh_in_data\[$bit\]"] || ![dict exists $pin_x "fh_out_data\[$bit\]"]} {
    fail "fronthaul bit $bit has no pin pair"
    break
  }
  if {abs([dict get $pin_x "fh_in_data\[$bit\]"] - [dict get $pin_x "fh_out_data\[$bit\]"]) > [ord::microns_to_dbu 0.1]} {
    incr misaligned
  }
}
if {$misaligned > 0} {
  fail "$misaligned fronthaul bits enter and leave at different x"
}

# Fronthaul corridors: between the SRAM columns and the central fifth of the core
if {[dict size $banks] == 4} {
  set west_inner [[[dict get $banks a0] getBBox] xMax]
  set east_inner [[[dict get $banks b0] getBBox] xMin]
  set band [expr {($east_inner - $west_inner) / 5}]
  set outside 0
  dict for {name x} $pin_x {
    if {![string match fh_* $name]} {
      continue
    }
    set west_ok [expr {$x >= $west_inner && $x <= $west_inner + 2 * $band}]
    set east_ok [expr {$x >= $west_inner + 3 * $band && $x <= $east_inner}]
    if {!$west_ok && !$east_ok} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside fronthaul pins lie outside the corridors beside the centre column"
  }
}

# Routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7 above the cells' M1"
}
# Via stacks leave short pads on the layers that they pass, so only wires longer than 2 um
# count as straps.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M1 M2 M5 M6 M7 M8 M9}
set pad_length [ord::microns_to_dbu 2.0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || max([$wire getDX], [$wire getDY]) <= $pad_length} {
          continue
        }
        if {[[$wire getTechLayer] getName] ni $power_layers} {
          fail "supply net [$net getName] has a strap on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {[$layer getName] ni $signal_layers} {
          fail "net [$net getName] is routed on [$layer getName]"
        }
      }
    }
  }
}

# Scan chains
# Each scan_in port starts a chain from SI to QN through scan flops, with buffers allowed
# between them, that ends at the scan_out port of the same index. Every scan flop is in one chain.

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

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
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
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

# Loads of a net, looking through buffers and inverters: {iterms bterms}
proc loads_through_buffers {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [loads_through_buffers $output] more_iterms more_bterms
        lappend iterms {*}$more_iterms
        lappend bterms {*}$more_bterms
      }
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chain_clocks {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set ended 0
  while {$net ne "NULL"} {
    lassign [loads_through_buffers $net] iterms bterms
    set next_flops {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next_flops [$iterm getInst]
      }
    }
    if {"scan_out\[$index\]" in [lmap bterm $bterms {$bterm getName}]} {
      set ended 1
    }
    if {[llength $next_flops] != 1 || $ended} {
      break
    }
    set flop [lindex $next_flops 0]
    if {[dict get $scan_flops $flop]} {
      fail "chain $index runs into [$flop getName] a second time"
      break
    }
    dict set scan_flops $flop 1
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended || $chain eq {}} {
    fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] through scan flops"
    continue
  }
  set clocks [lsort -unique [lmap flop $chain {clock_root [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1} {
    fail "chain $index mixes clocks: $clocks"
  }
  set last [lindex $chain end]
  foreach source [cone_clocks [[$last findITerm D] getNet]] {
    if {$source ni $clocks} {
      fail "chain $index ends on [$last getName], which takes data from $source"
    }
  }
  dict incr chain_clocks [join $clocks +]
  puts "chain $index: [llength $chain] flops on [join $clocks +]"
}
if {$chain_clocks ne {clk 16 apb_pclk 1} && $chain_clocks ne {apb_pclk 1 clk 16}} {
  fail "chains by clock are {$chain_clocks}, not 16 on clk and 1 on apb_pclk"
}
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left_out > 0} {
  fail "$left_out scan flops are in no chain"
}

# Scan enable: every SE pin is reached from scan_en through buffers, and the port itself
# drives no more than a tree's first level
set scan_en_net [[$block findBTerm scan_en] getNet]
lassign [loads_through_buffers $scan_en_net] enable_loads
set enabled 0
foreach iterm $enable_loads {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != [dict size $scan_flops]} {
  fail "scan_en reaches $enabled of [dict size $scan_flops] scan enable pins through buffers"
}
if {[llength [$scan_en_net getITerms]] > 64} {
  fail "scan_en drives [llength [$scan_en_net getITerms]] pins with no buffer tree"
}

if {$failures eq {}} {
  puts "floorplan check: PASS"
} else {
  puts "floorplan check: FAIL ([llength $failures] failures)"
  exit 1
}
