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
close $result

set report [file rootname $::env(RESULT)]
report_checks -path_delay max -digits 2 -fields {slew cap} > $report.setup.rpt
report_checks -path_delay min -digits 2 -fields {slew cap} > $report.hold.rpt
report_check_types -violators > $report.violators.rpt
