# Scrubbird scan shift mode, in ps and fF

# clocks
# Both clocks shift at 100 MHz. The core period still bounds the crossings and the static pins.
# The flow reads a copy of this file elsewhere, from the project's root.
set period_script [file join [file dirname [file normalize [info script]]] core_period.tcl]
if {![file exists $period_script]} {
  set period_script constraints/core_period.tcl
}
source $period_script
create_clock -name clk -period 10000 [get_ports clk]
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
# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# The hand-off timing views are written with SDC_NO_PORT_DRIVERS set, because the die's own
# cells drive the pins there and the driver would otherwise count into every arc.
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as in functional mode.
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

# core ports
set_port_budget $core_reference {par_up_* par_dn_* cha_up_* cha_dn_* chb_up_* chb_dn_* loc_in_* det_out_* fh_in_* fh_out_*} 4000

# APB ports
set_port_budget $apb_reference {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr} 4000

# scan ports
# Chains 0 to 15 run on the core clock and chain 16 on the APB clock.
set core_scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_reference $core_scan 4000
set_port_budget $apb_reference {scan_in[16] scan_out[16]} 4000

# asynchronous inputs
# Zero delays only give these pins a clock. The bounds below replace their budgets.
set_input_delay 0 {*}$core_reference [get_ports {rst_n test_mode}]
set_input_delay 0 {*}$apb_reference [get_ports apb_presetn]
# The reset pins reach the reset synchronizers and, through the test bypass, every
# synchronous reset; they change only while the clocks are stopped. Their paths through the
# synchronizers' set pins to the port gates keep the ports' budgets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to [all_registers -data_pins]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to [all_registers -async_pins]
# The reset pins have no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
# test_mode is static in every test and only steers the reset bypass.
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
# test_mode is set before the clocks start.
set_false_path -hold -from [get_ports test_mode]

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
