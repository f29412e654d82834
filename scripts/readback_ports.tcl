# Port timing by group at one corner, on the flat netlist or on the Liberty model in a wrapper
# Environment: LIB_FILES, NETLIST, TOP, SPEF (flat netlist only), RESULT

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Both sides get the same plain constraints: the clocks at their ports, the functional mode's case
# analysis, load and derates, and every budget at zero against the clock edge at its port. Slack
# then reads directly as the port's own setup, hold or clock-to-output time.
source constraints/core_period.tcl
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 4 [all_outputs]

# The models hold the block's derates in their setup and hold checks and none in their delays, so
# the die's own cell derates apply to them as to any cell, and both sides here get the same.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

set sta_recovery_removal_checks_enabled 1

# The APB ports and the last scan chain are timed on apb_pclk, every other port on clk.
proc port_clock {name} {
  expr {[string match apb_* $name] || $name in {scan_in[16] scan_out[16]} ? "apb_pclk" : "clk"}
}
foreach direction {input output} {
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name in {clk apb_pclk scan_en test_mode}} continue
    set_${direction}_delay 0 -clock [port_clock $name] $port
  }
}

# The reset pins' hold is false in the hand-off constraints, and the models leave it out.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# group, clock, direction, ports
set groups {
  par_up_*                  clk      output {par_up_*}
  par_dn_ready              clk      output {par_dn_ready}
  cha_dn_*                  clk      output {cha_dn_*}
  chb_dn_*                  clk      output {chb_dn_*}
  {cha_up_*, chb_up_*}      clk      output {cha_up_* chb_up_*}
  det_out_*                 clk      output {det_out_*}
  fh_out_*                  clk      output {fh_out_*}
  loc_in_ready              clk      output {loc_in_ready}
  apb_*                     apb_pclk output {apb_*}
  {scan_out[0:15]}          clk      output {scan_out[*]}
  {scan_out[16]}            apb_pclk output {scan_out[16]}
  par_dn_*                  clk      input  {par_dn_*}
  par_up_*                  clk      input  {par_up_*}
  cha_up_*                  clk      input  {cha_up_*}
  chb_up_*                  clk      input  {chb_up_*}
  {cha_dn_*, chb_dn_*, det_out_*} clk input {cha_dn_* chb_dn_* det_out_*}
  loc_in_*                  clk      input  {loc_in_*}
  fh_in_*                   clk      input  {fh_in_*}
  apb_*                     apb_pclk input  {apb_*}
  {scan_in[0:15]}           clk      input  {scan_in[*]}
  {scan_in[16]}             apb_pclk input  {scan_in[16]}
  rst_n                     clk      input  {rst_n}
  apb_presetn               apb_pclk input  {apb_presetn}
}

# Worst slack over the group's paths to or from its clock, or nothing where no path is timed
proc group_slack {direction clock ports side} {
  if {$direction eq "output"} {
    set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set result [open $::env(RESULT) w]
foreach {group clock direction patterns} $groups {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" $patterns] {
    set name [get_full_name $port]
    if {$name in {clk apb_pclk scan_en test_mode} || ($name in {rst_n apb_presetn} && $name ne $group)} continue
    if {[port_clock $name] eq $clock} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "group $group matches no $direction port on $clock"
  }
  set period [get_property [get_clocks $clock] period]
  set late [group_slack $direction $clock $ports max]
  set early [group_slack $direction $clock $ports min]
  if {$direction eq "output"} {
    set values [list "clock to output, latest" [expr {$late eq "" ? "" : $period - $late}] \
      "clock to output, earliest" $early]
  } else {
    set values [list "setup to $clock" [expr {$late eq "" ? "" : $period - $late}] \
      "hold to $clock" [expr {$early eq "" ? "" : -$early}]]
  }
  foreach {arc value} $values {
    puts $result [join [list $group $arc [expr {$value eq "" ? "none" : [format %.2f $value]}]] \t]
  }
}
close $result
