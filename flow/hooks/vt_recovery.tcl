# Threshold voltage recovery on the routed layout
# Sourced by hold_eco.tcl once the routed wires are timed. The flow gives every flop and clock
# buffer the first threshold voltage named (LVT), and setup repair leaves some logic there too.
# A cell whose paths keep enough setup slack at both corners takes its RVT twin: the same
# footprint, pins and wires, less leakage and less internal power (the SDFHx1's clock pin draws
# about 6% less at TT). Clock tree cells, clock gates, ties and cells marked dont_touch keep
# their master, so that the tree stays as built. A slower cell only delays its paths, so hold
# can only gain. Cells are taken in falling order of slack, in steps, and after
# each step the cells on any path left under the setup floor go back to LVT.

# The floor follows the grade's period: 4% of it, 32 ps at 800 ps. The flow's extraction reads
# setup about 6 ps worse than sign-off's (41.2 against 46.9 ps on route_08), so sign-off keeps a
# few ps more than the floor.
set period [get_property [get_clocks clk] period]
set floor [expr {round(0.04 * $period)}]
set db [ord::get_db]

proc vt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  return $twin
}

# worst setup slack of the paths through an instance, in ps, over its pins
proc instance_setup_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}

# Paths under the floor that were not there before the swaps, or that lost slack since; half a
# ps covers the timer's rounding
proc own_paths_under_floor {floor under_before} {
  set own {}
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $under_before $endpoint] || $slack < [dict get $under_before $endpoint] - 0.5} {
      lappend own $path
    }
  }
  return $own
}

# Candidates
set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set twin [vt_twin [$master getName]]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL" || [string match TIE* [$master getName]]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  lappend candidates [list [$inst getName] $inst [$master getName] $twin]
}
set violations_before [electrical_violations]

# Endpoints already under the floor before any swap, with their slack. Recovery leaves them
# alone and fails only where its own swaps pushed a path under the floor.
proc endpoints_under_floor {floor} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set under_before [endpoints_under_floor $floor]
utl::info FLW 986 "threshold voltage recovery: floor [format %.0f $floor] ps at a period of [format %.0f $period] ps, [dict size $under_before] endpoints under it before any swap"

utl::info FLW 980 "threshold voltage recovery: [llength $candidates] LVT cells may take RVT, $kept_clock clock cells keep LVT, worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, electrical violations $violations_before"

# The timer names an instance without the escapes that the database keeps in bus indices
# (out_flit[258] against out_flit\[258\]): swapped cells are found by the timer's name.
set swapped {}
set database_name {}
foreach step {200 150 110 80} {
  if {$step <= $floor} {
    continue
  }
  # slacks first, all on the same timing, then the swaps
  set batch {}
  foreach candidate $candidates {
    if {![dict exists $swapped [lindex $candidate 0]] && [instance_setup_slack [lindex $candidate 0]] >= $step} {
      lappend batch $candidate
    }
  }
  foreach candidate $batch {
    lassign $candidate name inst lvt rvt
    $inst swapMaster [$db findMaster $rvt]
    dict set swapped $name $candidate
    dict set database_name [string map {\\ {}} $name] $name
  }
  set count [llength $batch]
  # cells back to LVT on the paths that fell under the floor
  set restored 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [own_paths_under_floor $floor $under_before]
    if {![llength $paths]} {
      break
    }
    set back 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set timer_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {![dict exists $database_name $timer_name]} {
          continue
        }
        set name [dict get $database_name $timer_name]
        if {[dict exists $swapped $name]} {
          lassign [dict get $swapped $name] name inst lvt rvt
          $inst swapMaster [$db findMaster $lvt]
          dict unset swapped $name
          incr back
        }
      }
    }
    incr restored $back
    if {$back == 0} {
      set first [lindex $paths 0]
      set endpoint [get_full_name [get_property $first endpoint]]
      utl::error FLW 981 "[llength $paths] paths under the setup floor of $floor ps with no recovered cell on them,\
        first into $endpoint at [format %.2f [get_property $first slack]] ps\
        ([expr {[dict exists $under_before $endpoint] ? "[format %.2f [dict get $under_before $endpoint]] ps before any swap" : "not under the floor before"}])"
    }
  }
  if {[llength [own_paths_under_floor $floor $under_before]]} {
    utl::error FLW 982 "paths still under the setup floor of $floor ps after twenty passes"
  }
  utl::info FLW 983 "step $step ps: $count cells to RVT, $restored back to LVT, [dict size $swapped] in all, worst setup [format %.2f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
}

set violations_after [electrical_violations]
if {$violations_after > $violations_before} {
  utl::error FLW 984 "threshold voltage recovery raised the electrical violations from $violations_before to $violations_after"
}
set flops 0
dict for {name candidate} $swapped {
  if {[string match SDF* [lindex $candidate 2]]} {
    incr flops
  }
}
utl::info FLW 985 "threshold voltage recovery: [dict size $swapped] cells to RVT, $flops of them flops"
