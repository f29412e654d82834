# Worst paths through the patch at one corner and mode, with sign-off's parasitics
# Environment: LEF_FILES, DEF, LIB_FILES, SPEF_FILE, SDC_FILE, REPORT

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
source $::env(SDC_FILE)

# The flop's data and output, and the new port buffer
set report $::env(REPORT)
close [open $report w]
foreach delay {max min} {
  foreach selection {{-to spare_1_flop/D} {-from spare_1_flop/CLK} {-from apb_pwdata[11]}} {
    set channel [open $report a]
    puts $channel "== $delay $selection"
    close $channel
    report_checks -path_delay $delay {*}$selection -format full_clock_expanded -fields {fanout cap slew} \
      -digits 2 >> $report
  }
}
