# Read-back of one mode at one corner from the hand-off views alone, as the die integrator times them
# Environment: LIB_FILES (the kit's and the SRAM's Liberty of the corner), NETLIST, SPEF, SDC, RESULT

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design scrubbird

read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Sign-off also times recovery and removal at the reset synchronizers.
set sta_recovery_removal_checks_enabled 1

set result [open $::env(RESULT) w]
foreach {name side} {setup max hold min} {
  puts $result [format "%s_slack_ps %.3f" $name [worst_slack -$side]]
  puts $result [format "%s_tns_ps %.3f" $name [total_negative_slack -$side]]
}

# Clock arrivals
# A register clock pin that a clock reaches with no rising edge goes untimed without a warning, as
# those behind the kit's clock gates do in the shift mode. Each reference pin of the port budgets
# must see its clock rise, or the ports on that clock go untimed too.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival $pin]
  return $text
}

set stopped 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set text [arrivals $pin]
  if {[regexp {\(\S+ [\^v]\)} $text] && ![regexp {\) r -?[0-9][0-9.]*:} $text]} {
    incr stopped
  }
}
puts $result "stopped_registers $stopped"

set file [open $::env(SDC)]
set references [lsort -unique [regexp -all -inline -- {-clock \S+ -reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
if {![llength $references]} {
  error "$::env(SDC) names no reference pin"
}
set unclocked 0
foreach reference $references {
  regexp {^-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]$} $reference -> clock name
  if {![regexp "\\($clock \\^\\) r -?\[0-9\]\[0-9.\]*:" [arrivals [get_pins $name]]]} {
    puts "reference $name sees no rising edge of $clock"
    incr unclocked
  }
}
puts $result "reference_pins [llength $references]"
puts $result "unclocked_references $unclocked"
close $result

set report [file rootname $::env(RESULT)]
report_checks -path_delay max -digits 2 -fields {slew cap} > $report.setup.rpt
report_checks -path_delay min -digits 2 -fields {slew cap} > $report.hold.rpt
report_check_types -violators > $report.violators.rpt
