# Scan chains in clock tree order
# The chains were stitched by location before the tree existed. Each clock gate's flops hang on
# their own branch below the gate, and a shift step from one gate's branch to another's carries
# the early and late split of both branches, so it needs hold buffers. Each chain keeps its flops,
# its first and its last flop, and is walked again gate group by gate group, and leaf by leaf
# inside a group: the groups in nearest-neighbour order, and the flops of a leaf the same way,
# starting from where the walk stands.

set block [ord::get_db_block]

proc is_scan_input {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

# The next stage of a chain behind a net, through buffers and inverters: the flop whose SI is
# reached, or the scan output port, with the buffers passed on the way
proc chain_successor {net} {
  set start_name [$net getName]
  set pending [list [list $net 0]]
  set found {}
  set passed {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_scan_input $iterm]} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend passed $inst
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "net $start_name reaches [llength $found] scan inputs or outputs"
  }
  lassign [lindex $found 0] kind object inverted
  if {$inverted} {
    utl::error FLW 951 "an inverter stands in the scan path into [$object getName]"
  }
  return [list $kind $object $passed]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nearest-neighbour walk through items, starting next to a place
proc walk {items start} {
  set order {}
  set current $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance $current [lindex $items 0]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set d [distance $current [lindex $items $i]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set current [lindex $items $best]
    lappend order $current
    set items [lreplace $items $best $best]
  }
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

# The clock gate above a flop's leaf net, through buffers and inverters, or "" where none is
proc clock_gate_of {flop} {
  global gate_memo
  set net [[$flop findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists gate_memo($key)]} {
    return $gate_memo($key)
  }
  set gate ""
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set gate [$driver getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set gate_memo($key) $gate
  return $gate
}

proc gate_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_gate_of [lindex $flops $i]] ne [clock_gate_of [lindex $flops [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Nearest group of a dictionary to a place, by its nearest member
proc nearest_group {groups current} {
  set best_group ""
  set best_distance ""
  dict for {name members} $groups {
    foreach member $members {
      set d [distance $current $member]
      if {$best_distance eq "" || $d < $best_distance} {
        set best_group $name
        set best_distance $d
      }
    }
  }
  return $best_group
}

proc chain_length {flops} {
  set length 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr length [distance [lindex $flops $i] [lindex $flops [expr {$i - 1}]]]
  }
  return $length
}

set before_changes 0
set before_gate_changes 0
set after_gate_changes 0
set after_changes 0
set before_length 0
set after_length 0
set removed 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {

  # Trace the chain as stitched
  set flops {}
  set buffers {}
  lassign [chain_successor [$scan_in getNet]] kind object passed
  while {$kind eq "flop"} {
    lappend flops $object
    lassign [chain_successor [[$object findITerm QN] getNet]] kind object passed
    lappend buffers {*}$passed
  }
  if {[$object getName] ne "scan_out\[$index\]"} {
    utl::error FLW 952 "chain $index ends at [$object getName]"
  }
  incr before_changes [leaf_changes $flops]
  incr before_gate_changes [gate_changes $flops]
  incr before_length [chain_length $flops]

  # New order: ends kept, the rest gate group by gate group and leaf by leaf
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set gates [dict create]
  foreach flop [lrange $flops 1 end-1] {
    dict lappend gates [clock_gate_of $flop] $flop
  }
  set order [list $first]
  set current $first
  while {[dict size $gates] > 0} {
    set gate [nearest_group $gates $current]
    set leaves [dict create]
    foreach flop [dict get $gates $gate] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    dict unset gates $gate
    while {[dict size $leaves] > 0} {
      set leaf [nearest_group $leaves $current]
      set members [walk [dict get $leaves $leaf] $current]
      lappend order {*}$members
      set current [lindex $members end]
      dict unset leaves $leaf
    }
  }
  lappend order $last
  incr after_changes [leaf_changes $order]
  incr after_gate_changes [gate_changes $order]
  incr after_length [chain_length $order]

  # Rewire: each SI straight onto the output of the flop before it
  for {set i 1} {$i < [llength $order]} {incr i} {
    set scan_input [[lindex $order $i] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
  }

  # Buffers of the old shift paths that now drive nothing, the last of a string first
  foreach buffer [lreverse $buffers] {
    set output_net [[$buffer findITerm Y] getNet]
    if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr removed
    }
  }
}
utl::info FLW 953 "$index chains in tree order: gate changes $before_gate_changes to $after_gate_changes,\
  leaf changes $before_changes to $after_changes,\
  flop-to-flop length [ord::dbu_to_microns $before_length] to [ord::dbu_to_microns $after_length] um,\
  $removed buffers removed"
