# Core clock period of the speed grade, in ps
# design.json holds the period of the grade that this checkout builds, so the constraints, the
# bench and the checks all follow one setting.
proc core_period_ps {} {
  set script_dir [file dirname [file normalize [info script]]]
  set design_file [file join $script_dir .. design.json]
  if {![file exists $design_file]} {
    set design_file design.json
  }
  set channel [open $design_file]
  set text [read $channel]
  close $channel
  if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $text -> period_ns]} {
    error "core_period.tcl: no period of clk in $design_file"
  }
  return [expr {round($period_ns * 1000.0)}]
}
# A reader that may not open design.json from its constraints sets core_period itself.
if {![info exists core_period]} {
  set core_period [core_period_ps]
}
