# Setup endpoints of the functional mode at one corner by the class of their startpoint
# Environment: LIB_FILES, NETLIST, SPEF, SDC, WITHIN (ps), RESULT

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design scrubbird
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# classes, first match wins
set classes {
  downstream_ready {cha_dn_ready chb_dn_ready det_out_ready}
  input_port {PORT}
  reduction {u_reduction.*}
  fill_bank {u_child_?.u_sequencer.fill_bank*}
  queue_and_sequencer {u_child_?.u_sequencer.* u_child_?.u_queue.* u_child_?.*pointer* u_config.*}
  other {*}
}

proc startpoint_class {path classes} {
  set pin [get_property $path startpoint]
  set name [get_full_name $pin]
  set is_port [llength [get_ports -quiet $name]]
  if {!$is_port} {
    set name [get_full_name [get_cells -of_objects $pin]]
  }
  foreach {class patterns} $classes {
    foreach pattern $patterns {
      if {$pattern eq "PORT"} {
        if {$is_port} {
          return $class
        }
      } elseif {[string match $pattern $name]} {
        return $class
      }
    }
  }
}

set within $::env(WITHIN)
set counts [dict create]
set worst [dict create]
set worst_path [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $within -group_path_count 1000000 -endpoint_path_count 1] {
  set class [startpoint_class $path $classes]
  set slack [get_property $path slack]
  dict incr counts $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_path $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

set result [open $::env(RESULT) w]
puts $result [format "%-22s %10s %10s %10s" class "under $within" failing "worst ps"]
foreach {class patterns} $classes {
  if {![dict exists $counts $class]} {
    puts $result [format "%-22s %10d %10d %10s" $class 0 0 -]
    continue
  }
  set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts $result [format "%-22s %10d %10d %10.1f" $class [dict get $counts $class] $fails [dict get $worst $class]]
}
puts $result [format "worst setup %.1f ps" [worst_slack -max]]
puts $result "worst path of each class:"
foreach {class patterns} $classes {
  if {[dict exists $worst_path $class]} {
    puts $result [format "  %-22s %s" $class [dict get $worst_path $class]]
  }
}
close $result
