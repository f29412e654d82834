# Hold margins by class
# Repair holds every internal path to HOLD_SLACK_MARGIN, which covers what routing took from scan
# and stage paths (9.1 ps at most at FF in release 1.1). Input ports lost up to 19.5 ps, so the
# flow alone gives them a minimum input delay below the budget's 0, by the difference to
# PORT_HOLD_MARGIN. Sourced after the constraints, with HELD_INPUT_HOLD_MARGIN set for the
# inputs that hold least (see grt_post.tcl).
set internal_margin $::env(HOLD_SLACK_MARGIN)
set core_inputs {}
set apb_inputs {}
foreach port [get_ports -filter "direction == input" {par_* cha_* chb_* loc_* fh_* scan_in* apb_p*}] {
  set name [get_full_name $port]
  if {$name in {apb_pclk apb_presetn}} {
    continue
  }
  if {[string match apb_* $name] || $name eq "scan_in\[16\]"} {
    lappend apb_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set_input_delay {*}$core_reference -min [expr {$internal_margin - $::env(PORT_HOLD_MARGIN)}] $core_inputs
set_input_delay {*}$apb_reference -min [expr {$internal_margin - $::env(PORT_HOLD_MARGIN)}] $apb_inputs
if {[info exists held_inputs]} {
  set_input_delay {*}$core_reference -min [expr {$internal_margin - $::env(HELD_INPUT_HOLD_MARGIN)}] $held_inputs
}
utl::info FLW 947 "hold margins: internal $internal_margin ps, [llength $core_inputs] core and\
  [llength $apb_inputs] APB inputs $::env(PORT_HOLD_MARGIN) ps[expr {[info exists held_inputs] ?\
  ", [llength $held_inputs] held inputs $::env(HELD_INPUT_HOLD_MARGIN) ps" : ""}]"
