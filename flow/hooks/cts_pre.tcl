# SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocked the banks well ahead of the
# registers and cost hold buffers on every bank input. The pins are taken off here and hung on
# the register tree once it is built (cts_post.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 940 "macro [$inst getName] has no connected clock pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and up and
# mostly on M5, with 19 ohm/um.
set_wire_rc -clock -layer M5

# Stage pairs
# The two gates of a pipeline stage pair clock the launch and the capture of the same data. Each
# pair is fed from one tree net once the tree is built (cts_post.tcl), so that the two clock paths
# part only below the gates and the hold check charges less of their early and late split.
set ::stage_pairs {}
foreach pair $::env(CLOCK_STAGE_PAIRS) {
  lappend ::stage_pairs [lmap gate [split $pair ,] {string cat $gate .u_icg}]
}
set block [ord::get_db_block]
foreach pair $::stage_pairs {
  foreach name $pair {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 944 "gate $name of a stage pair not found"
    }
  }
}
