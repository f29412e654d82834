# Clock insertion delay and skew at the port registers, against each clock's mean arrival
# Run in the flow's session (make flow-skew), with SKEW_STAGE (a saved stage, such as 4_cts),
# SKEW_PARASITICS (placement, global_routing or extracted) and SKEW_WINDOW (ps) in the
# environment. Exits with status 1 if a port register lies outside the window at any corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SKEW_STAGE).odb $::env(SKEW_STAGE).sdc
set_propagated_clock [all_clocks]
switch $::env(SKEW_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    # The timer sees an extraction only through a SPEF file.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_file [file join $::env(RESULTS_DIR) skew_$::env(SKEW_STAGE).spef]
    write_spef $spef_file
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $spef_file
    }
  }
  signoff {
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {![info exists ::env(SKEW_SPEF_$name)] || ![file exists $::env(SKEW_SPEF_$name)]} {
        error "SKEW_PARASITICS signoff needs SKEW_SPEF_$name, a sign-off run's parasitics of this layout"
      }
      read_spef -corner $name $::env(SKEW_SPEF_$name)
    }
  }
  default        { error "SKEW_PARASITICS must be placement, global_routing, extracted or signoff" }
}
set window $::env(SKEW_WINDOW)

# Mean arrivals that the die is balanced to, as clock, slow and fast figure in ps, with the
# window they must keep (SKEW_MEANS and SKEW_MEAN_WINDOW, optional)
set mean_targets [dict create]
if {[info exists ::env(SKEW_MEANS)] && $::env(SKEW_MEANS) ne ""} {
  foreach {clock_name slow fast} $::env(SKEW_MEANS) {
    dict set mean_targets $clock_name [dict create slow $slow fast $fast]
  }
  set mean_window $::env(SKEW_MEAN_WINDOW)
}

# Clock latency of a register clock pin at one corner, midway between early and late
proc clock_arrival {pin scene clock_name} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock_name at [get_full_name $pin] in the $scene corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Port registers: the first registers behind each data input and the last ahead of each
# output. Clocks, resets and the static test pins have no port budget.
set excluded {clk apb_pclk rst_n apb_presetn scan_en test_mode}
set inputs [lmap port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $excluded} continue
  set port
}]
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set status 0
set scenes [lmap scene [sta::scenes] {$scene name}]
puts "Latency is the mean of early and late arrival. Slew is the largest at a register clock pin\nover both corners. Low and high are the port registers' offsets from the mean."
puts [format "%-9s %-6s %7s %9s %9s %9s %9s %7s %7s %8s" clock corner sinks "mean ps" "min ps" "max ps" "slew ps" ports "low ps" "high ps"]
foreach clock_name {clk apb_pclk} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend sinks $pin
  }
  foreach scene $scenes {
    set arrivals [dict create]
    foreach pin $sinks {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin $scene $clock_name]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low 0.0
    set high 0.0
    set low_pin ""
    set high_pin ""
    set port_count 0
    set outside 0
    dict for {name arrival} $arrivals {
      if {![dict exists $port_cells [regsub {/[^/]*$} $name {}]]} {
        continue
      }
      incr port_count
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > $window} {
        incr outside
      }
      if {$offset < $low} {
        set low $offset
        set low_pin $name
      }
      if {$offset > $high} {
        set high $offset
        set high_pin $name
      }
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max_rise}]]
    puts [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f %7d %7.1f %8.1f" $clock_name $scene [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $slew $port_count $low $high]
    if {[dict exists $mean_targets $clock_name $scene]} {
      set target [dict get $mean_targets $clock_name $scene]
      set verdict [expr {abs($mean - $target) <= $mean_window ? "within" : "outside"}]
      puts [format "mean of %s at %s: %.1f ps against %.1f ps, %+.1f ps, %s %.1f ps" $clock_name \
        $scene $mean $target [expr {$mean - $target}] $verdict $mean_window]
      if {$verdict eq "outside"} {
        puts "FAIL: the mean arrival of $clock_name at $scene lies [format %.1f [expr {$mean - $target}]] ps from $target ps"
        set status 1
      }
    }
    if {$outside > 0} {
      puts "FAIL: $outside port registers of $clock_name lie over $window ps from the mean in the $scene corner (earliest $low_pin, latest $high_pin)"
      set status 1
    }
  }
}

# SRAM clock pins against the register mean
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  puts [format "SRAM %s: %s" [get_full_name $pin] [lmap scene $scenes {format "%s %.1f ps" $scene [clock_arrival $pin $scene clk]}]]
}

if {$status == 0} {
  puts "clock skew check: PASS, port registers within $window ps of the mean"
}
exit $status
