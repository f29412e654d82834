# Port budgets from the routed tree
# The register that stands for the mean clock arrival was chosen on the tree's placement
# estimate, and after global routing it can lie some picoseconds off the new mean. Every port
# path's hold moves by as much (a fronthaul input missed by 0.1 ps at sign-off), so the budgets
# are set again and hold repaired on them.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The fronthaul's first stage is clocked through its two gates, about 30 ps after the mean at
# the fast corner, and the first flop of each scan chain can be a gated one too, so these inputs
# have the least hold of all ports. Detailed routing then took up to 14 ps of a 15 ps margin
# (+1.3 ps at sign-off), so they are asked HELD_INPUT_HOLD_MARGIN, which their setup at SS can give.
set held_inputs [get_ports {fh_in_*}]
foreach port [get_ports -filter "direction == input" {scan_in*}] {
  if {[get_full_name $port] ne "scan_in\[16\]"} {
    lappend held_inputs $port
  }
}
source [file join [file dirname [info script]] hold_margins.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Port buffers after the last timing repair, routed in with the rest
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental
