# Scrubbird functional mode, in ps and fF

# clocks
# The flow reads a copy of this file elsewhere, from the project's root.
set period_script [file join [file dirname [file normalize [info script]]] core_period.tcl]
if {![file exists $period_script]} {
  set period_script constraints/core_period.tcl
}
source $period_script
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# test pins
# The layout flow sets SDC_TEST_PINS_FREE, so that placement and repair also see the scan
# shift paths and the reset bypass. Sign-off holds both pins here.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are in use, not bypassed, in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
# The hand-off timing views are written with SDC_NO_PORT_DRIVERS set, because the die's own
# cells drive the pins there and the driver would otherwise count into every arc.
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, so the tree's insertion delay
# cancels between the dies.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival apb_pclk]

proc set_port_budget {reference ports budget} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $budget $outputs
  set_output_delay {*}$reference -min 0 $outputs
}

# parent link (north)
set_port_budget $core_reference {par_up_* par_dn_*} 445

# child links (west and east)
set_port_budget $core_reference {cha_up_* cha_dn_*} 445
set_port_budget $core_reference {chb_up_* chb_dn_*} 445

# local partials and detector (south)
set_port_budget $core_reference {loc_in_* det_out_*} 355

# fronthaul crossing (south to north)
set_port_budget $core_reference {fh_in_* fh_out_*} 400

# APB (south)
set_port_budget $apb_reference {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr} 4000

# scan ports, 40% of the period of their chain's clock
# Chains 0 to 15 run on the core clock and chain 16 on the APB clock.
set core_scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_reference $core_scan [expr {0.4 * $core_period}]
set_port_budget $apb_reference {scan_in[16] scan_out[16]} [expr {0.4 * 10000}]

# asynchronous inputs
# Zero delays only give these pins a clock. The bounds below replace their budgets.
set_input_delay 0 {*}$core_reference [get_ports {rst_n test_mode}]
set_input_delay 0 {*}$apb_reference [get_ports apb_presetn]
# The reset pins reach the reset synchronizers, which retime their release, within one core
# period. Through the synchronizers' set pins each also closes its domain's port handshakes, and
# those paths keep the ports' budgets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to [all_registers -data_pins]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to [all_registers -async_pins]
# The reset pins have no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
  # scan_en is held low in functional operation and switches only between shift and capture
  # at the 10 ns shift clock, so its tree is timed against that period here. Against 889 ps it
  # missed by 170 ps on paths that neither sign-off mode has, and repair would chase them.
  set_max_delay 10000 -from [get_ports scan_en]
  # test_mode is static in every test and only steers the reset bypass.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
  # test_mode is set before the clocks start.
  set_false_path -hold -from [get_ports test_mode]
}

# clock domain crossings
# Every core-to-APB path ends in a synchronizer or in a register that a synchronized
# handshake enables, so one core period bounds its skew between the bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Every APB-to-core path ends in a synchronizer or in a register that a synchronized
# handshake enables, as the configuration offer does.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
