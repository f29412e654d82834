# Hand-off constraints: each mode's SDC with the port budgets' reference resolved on the signed-off layout
# Environment: LEF_FILES, DEF, LIB_FILES_ss, LIB_FILES_ff, SPEF_ss, SPEF_ff, SDC_FILES (functional first), OUT_DIR

# Sign-off reads the constraints with neither layout switch set.
unset -nocomplain ::env(SDC_TEST_PINS_FREE) ::env(SDC_NO_PORT_DRIVERS)

# both corners in one session
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# functional constraints, as sign-off reads them
set sdc_files $::env(SDC_FILES)
set clock_tree_built 1
source [lindex $sdc_files 0]

# Reference pins
# Each clock's reference is the register clock pin whose arrivals lie nearest those of sign-off's
# own references at both corners. Both modes take it from all registers, gated ones too, as
# sign-off does. In shift, the kit's clock gates pass no rising edge in OpenSTA while scan_en is
# held at 1, so the shift file is timed, as sign-off times that mode, with the gates' arcs made
# unconditional (doc/integration.rst, Read-back of the views).
proc pin_arrivals {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  list $early $late
}

proc pin_latency {pin clock corner} {
  lassign [pin_arrivals $pin $clock $corner] early late
  expr {($early + $late) / 2.0}
}

set references {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }

  # Sign-off's own references
  # Sign-off times one corner a session, so its reference at each corner is the register nearest
  # that corner's mean. The budgets' -max counts from a reference's late arrival and -min from its
  # early one, and a gated register spreads the two wider than an ungated one with the same mean.
  # The hand-off's one reference for both corners is therefore the register whose early and late
  # arrivals at both corners lie nearest those of sign-off's references. No register that no gate
  # clocks comes within 2 ps of them (3.20 ps at best on release 1.3's layout), so the shift file
  # takes its reference from all registers too.
  lassign [::clock_arrival::measure $clock] measured pin_times corner_means
  set targets {}
  set signoff_pins {}
  foreach corner $corners {
    set candidates {}
    dict for {pin times} $pin_times {
      set gap [expr {abs([dict get $times $corner] - [dict get $corner_means $corner])}]
      lappend candidates [list $gap [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0] gap signoff_name signoff_pin
    dict set targets $corner [pin_arrivals $signoff_pin $clock $corner]
    lappend signoff_pins "$corner $signoff_name"
  }
  # Candidates: the 200 registers nearest the slow corner's mean
  set nearest {}
  dict for {pin times} $pin_times {
    lappend nearest [list [expr {abs([dict get $times [lindex $corners 0]] - [dict get $corner_means [lindex $corners 0]])}] $pin]
  }
  set nearest [lmap entry [lrange [lsort -real -index 0 $nearest] 0 199] {lindex $entry 1}]
  foreach {set candidates_of_set} [list all $nearest] {
    set ranked {}
    foreach pin $candidates_of_set {
      set offsets {}
      set gaps {}
      set distance 0
      foreach corner $corners {
        lassign [pin_arrivals $pin $clock $corner] early late
        lassign [dict get $targets $corner] target_early target_late
        lappend gaps [format "%s early %+.2f late %+.2f" $corner [expr {$early - $target_early}] [expr {$late - $target_late}]]
        lappend offsets $corner [expr {($early + $late) / 2.0 - [dict get $means $corner]}]
        set distance [expr {max($distance, abs($early - $target_early), abs($late - $target_late))}]
      }
      lappend ranked [list $distance [get_full_name $pin] $offsets $gaps]
    }
    if {![llength $ranked]} {
      error "$clock has no $set register for a reference; is the clock tree in the layout?"
    }
    set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
    lassign [lindex $ranked 0] distance name offsets gaps
    puts "reference $clock ($set registers): [llength $ranked] candidates, early and late within\
      [format %.3f $distance] ps of sign-off's references ([join $signoff_pins {, }]): [join $gaps {, }] ps"
    foreach corner $corners {
      set mean [dict get $means $corner]
      set offset [dict get $offsets $corner]
      puts [format "reference %s %s %s mean %.3f latency %.3f offset %.3f ps" $clock $name $corner $mean \
        [expr {$mean + $offset}] $offset]
    }
    dict set references $set $clock [list $name $offsets]
  }
}

# Conversion to plain SDC
# A second interpreter runs the constraints' Tcl (variables, loops, the budget proc), while each SDC
# command it reaches is written out as a literal line. Comments are copied from the text, except the
# lines that explain a layout switch, which the hand-off no longer has.

proc word {text} {
  if {[regexp {^\[.*\]$} $text] || [regexp {^[-A-Za-z0-9_.*/]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc emit {line} {
  lappend ::output $line
}

proc flush_comments {} {
  foreach line $::pending {
    emit $line
  }
  set ::pending {}
}

proc record {command args} {
  if {[llength $args] && [lindex $args end] eq ""} {
    return
  }
  if {$command eq "create_clock"} {
    set ::clocks_seen 1
  }
  if {$command eq "set_driving_cell"} {
    emit "# Sign-off times the inputs behind this driver. The Liberty models are written without it,"
    emit "# because the die's own cells drive the pins there."
  }
  emit [join [concat $command [lmap arg $args { word $arg }]]]
}

# Ports of one direction, with whole buses folded into one pattern
proc ports_of {direction patterns} {
  set names [lsort -dictionary [lmap port [get_ports -filter "direction == $direction" $patterns] { get_full_name $port }]]
  set buses {}
  set singles {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend singles $name
    }
  }
  set folded $singles
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports "$base\[*\]"]]} {
      lappend folded "$base\[*\]"
    } else {
      lappend folded {*}$bits
    }
  }
  if {![llength $folded]} {
    return ""
  }
  return "\[get_ports {[join $folded]}\]"
}

proc object_query {command args} {
  if {$command eq "get_ports" && [lindex $args 0] eq "-filter"} {
    if {![regexp {^direction == (input|output)$} [lindex $args 1] -> direction]} {
      error "unexpected port filter: [lindex $args 1]"
    }
    return [ports_of $direction [lindex $args 2]]
  }
  if {[llength $args]} {
    return "\[$command [join [lmap arg $args { word $arg }]]\]"
  }
  return "\[$command\]"
}

proc reference {clock} {
  lassign [dict get $::references $::reference_set $clock] name offsets
  if {![llength [lsearch -all $::pending "*budgets count from*"]]} {
    lappend ::pending "# At the die the neighbour's registers are balanced to the same mean arrival, and each clock's"
    lappend ::pending "# reference is the register clock pin whose arrivals lie nearest those of sign-off's references"
    lappend ::pending "# in the signed-off layout."
    if {$::shift_file} {
      lappend ::pending "# The kit's clock gates pass no rising edge in OpenSTA while scan_en is held at 1, so this"
      lappend ::pending "# mode is timed, as sign-off times it, with the gates' arcs made unconditional."
    }
  }
  set distances [lmap corner {ss ff} object {"the mean" "it"} {
    set offset [dict get $offsets $corner]
    format "%.3f ps %s %s at %s" [expr {abs($offset)}] [expr {$offset < 0 ? "before" : "after"}] $object \
      [string toupper $corner]
  }]
  lappend ::pending "# $clock budgets count from $name,"
  lappend ::pending "# whose clock arrives [join $distances { and }]."
  list -clock $clock -reference_pin "\[get_pins {$name}\]"
}

# The grade's period file is the one source besides the helper: the hand-off SDC takes the period
# that it set in this session as a plain figure.
proc refuse_source {file} {
  if {[file tail $file] eq "core_period.tcl"} {
    interp eval recorder [list set core_period $::core_period]
    return
  }
  if {[file tail $file] ne "sdc.tcl"} {
    error "the hand-off SDC must stand alone, but the constraints source $file"
  }
}

proc new_recorder {} {
  if {[interp exists recorder]} {
    interp delete recorder
  }
  interp create recorder
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                   set_input_delay set_output_delay set_max_delay set_false_path} {
    interp alias recorder $command {} record $command
  }
  foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_registers} {
    interp alias recorder $command {} object_query $command
  }
  interp alias recorder at_mean_arrival {} reference
  interp alias recorder source {} refuse_source
}

proc convert {text} {
  set statement ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$statement eq "" && [string index $trimmed 0] eq "#"} {
      lappend ::pending $trimmed
      continue
    }
    if {$statement eq "" && $trimmed eq ""} {
      if {$::clocks_seen && !$::propagated} {
        emit ""
        emit "# The clock tree is built, so its latency counts."
        emit "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
      }
      flush_comments
      emit ""
      continue
    }
    append statement $line \n
    if {![info complete $statement]} {
      continue
    }
    regexp {^\s*(\S+)} $statement -> first
    if {$first eq "if"} {
      if {[llength $statement] != 3} {
        error "only a plain if is converted: $statement"
      }
      set switch_at [lsearch -regexp $::pending {SDC_[A-Z_]+}]
      if {$switch_at >= 0} {
        set ::pending [lrange $::pending 0 [expr {$switch_at - 1}]]
      }
      if {[interp eval recorder [list expr [lindex $statement 1]]]} {
        convert [string trim [lindex $statement 2] "\n"]
      }
    } else {
      if {$first ni {set lappend proc for foreach source}} {
        flush_comments
      }
      interp eval recorder $statement
    }
    set statement ""
  }
  if {$statement ne ""} {
    error "unfinished statement: $statement"
  }
}

file mkdir $::env(OUT_DIR)
foreach sdc $sdc_files {
  set reference_set all
  set shift_file [string match *shift* [file tail $sdc]]
  set output {}
  set pending {}
  set clocks_seen 0
  set propagated 0
  new_recorder

  set file [open $sdc]
  set text [read $file]
  close $file
  convert $text
  flush_comments

  # title line first, then the generator
  set lines [linsert $output 1 "# Written by scripts/write_handoff_sdc.tcl from $sdc and the signed-off layout"]
  set cleaned {}
  foreach line $lines {
    if {$line eq "" && [lindex $cleaned end] eq ""} continue
    lappend cleaned $line
  }
  set target [file join $::env(OUT_DIR) [file tail $sdc]]
  set file [open $target w]
  puts $file [string trimright [join $cleaned \n]]
  close $file
  puts "wrote $target: [llength [lsearch -all -regexp $cleaned {^[a-z]}]] commands"
}
