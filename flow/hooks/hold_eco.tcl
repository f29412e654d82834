# Hold repair on the routed layout
# The flow's repairs work on the global route's estimate, with margins for what routing takes.
# This stage times the routed wires and gives every hold path still under HOLD_ECO_MARGIN a delay
# cell in front of its endpoint, sized by what it lacks, in rounds until none is left. The
# margin is the floor that sign-off must show plus a little for the difference between the two
# extractions. Only the new cells move, and only their nets are routed again.
set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
# Paths from input ports read about 4 ps worse at sign-off than here (5.4 against 9.6 ps on
# par_dn_flit[120] in route_10), since sign-off takes its own reference register for the port
# budgets, so they get a margin of their own.
set port_margin $::env(HOLD_ECO_PORT_MARGIN)

# Parasitics of the routed wires
# The platform's via resistances are given to the cut layers, which the extraction otherwise
# takes as zero. The timer reads the extraction through a SPEF file, and the constraints are
# read again on it, so that the port budgets count from the mean arrival on the routed tree.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef_file $::env(RESULTS_DIR)/5_3_hold_eco.spef
proc time_routed_wires {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef_file
  }
  set ::clock_tree_built 1
  uplevel #0 {source $::env(FLOW_CONSTRAINTS)}
  set_propagated_clock [all_clocks]
}

# Delay cells by what an endpoint lacks at its worse corner, in ps
set delay_cells {6 HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 1000 HB4xp67_ASAP7_75t_R}
proc delay_cell_for {lacking cells} {
  foreach {limit cell} $cells {
    if {$lacking <= $limit} {
      return $cell
    }
  }
}

proc endpoint_margin {path margin port_margin} {
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    return $port_margin
  }
  return $margin
}

# Threshold voltage recovery first: it only slows paths that keep setup slack, so hold gains
time_routed_wires $spef_file
source [file join [file dirname [info script]] vt_recovery.tcl]

set added 0
for {set round 1} {$round <= 4} {incr round} {
  time_routed_wires $spef_file
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max [expr {max($margin, $port_margin)}] -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $end slack] < [endpoint_margin $end $margin $port_margin]} {
      lappend ends $end
    }
  }
  utl::info FLW 970 "round $round: [llength $ends] hold endpoints under $margin ps ($port_margin ps from input ports), worst [format %.2f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
  if {[llength $ends] == 0} {
    break
  }
  if {$round == 4} {
    utl::error FLW 971 "[llength $ends] hold endpoints still under $margin ps after three rounds"
  }
  global_route -start_incremental
  set new_cells {}
  set touched {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set setup [get_property $pin slack_max]
    if {$setup < 60} {
      utl::warn FLW 972 "[get_full_name $pin] keeps hold [format %.2f $slack] ps, its setup slack [format %.1f $setup] ps has no room"
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set master [[ord::get_db] findMaster [delay_cell_for [expr {[endpoint_margin $end $margin $port_margin] - $slack}] $delay_cells]]
    set name "hold_eco_${round}_$added"
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    lappend touched $net $output
    incr added
  }

  # New cells legalized around the cells in place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_hold_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 973 "nets left unrouted after hold repair round $round"
  }
  utl::info FLW 974 "round $round: [llength $new_cells] delay cells routed in"
}
utl::info FLW 975 "hold repair on the routed layout: $added delay cells"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 10 -format end
