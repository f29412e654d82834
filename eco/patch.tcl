# Metal-only patch: the change list's connections on release 1.1's routed layout, and routes for its nets alone
# Environment: LEF_FILES, BASE_DEF, CHANGE_LIST, ROUTED_DEF, NETS_FILE, REPORTS, THREADS

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
source $::env(CHANGE_LIST)

# Base check
dict for {net_name driver} $eco_base_drivers {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "base net $net_name is missing"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  if {$found ne $driver} {
    utl::error FLW 971 "base net $net_name is driven by {$found}, not {$driver}"
  }
}

# Connections
set changed {}
foreach connection $eco_connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "instance $inst_name is missing"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "$inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set changed $net_name 1
}
set changed_nets [lsort [dict keys $changed]]
utl::info FLW 974 "[llength $eco_connections] connections on [llength $changed_nets] nets"

# Held wiring
# The router moves the wires of every net that it may route, so each other net's wires become
# special wires of the same shapes, which it leaves as they are and routes around.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
        [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 975 "$held nets held as special wires"

# Routing of the changed nets
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -or_seed 1 -verbose 1

set unrouted {}
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 976 "nets left without wires: $unrouted"
}

write_def $::env(ROUTED_DEF)
set channel [open $::env(NETS_FILE) w]
puts $channel [join $changed_nets \n]
close $channel
