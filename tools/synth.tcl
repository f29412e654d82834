# Synthesis of the scrubbird block: gatesyn tools/synth.tcl -out DIR -sdc FILE -libs FILES -rtl FILES
set options [dict create -threads 8 -effort high -margin 0.15 -modules 0 {*}$argv]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# libraries
# Standard cells come first because the first library sets the units, and the SRAM comes last.
# The first threshold flavour given supplies every flip-flop.
read_liberty {*}[dict get $options -libs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set flop_flavour [lindex [split [get_name [lindex [get_lib_cells DFFHQNx1_*] 0]] _] end]
foreach cell [get_lib_cells {DFF* DHL* DLL*}] {
  if {[lindex [split [get_name $cell] _] end] ne $flop_flavour} { set_dont_use $cell }
}

# design
read_rtl -top scrubbird -unit_per_file {*}[dict get $options -rtl]
if {[dict get $options -modules]} {
  # A count by module only: every module keeps its borders, so this netlist is not the one
  # that goes to layout.
  set_keep_hierarchy -all
}

# Registers store their RTL value, never its complement. Those equal from reset on may be
# joined, because the equivalence and RTL checks of sign-off pair them by proof.
set_design_rules -same_polarity
# The constraints may not open files outside their folder, so the grade's period is read here.
source constraints/core_period.tcl
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port budgets count from the registers' mean clock arrival, which the synthesis estimate
# takes as the clock source unless latencies are given. A zero latency keeps its tree depth
# out of the port paths.
set_clock_latency 0 [all_clocks]

# Paths between registers are built 15% longer than the layout's derate asks. On this design
# that cost 0.3% more cells and gave 45 ps more slack before placement.
set_layout_estimate -figures [list derate [dict get $options -margin]]

# clock gates, kept even where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "kept clock gates: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -effort [dict get $options -effort] -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_checks -path_count 400 -format end > $out/endpoints.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/scrubbird.v
