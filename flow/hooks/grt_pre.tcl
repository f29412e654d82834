# Supply straps over the SRAM banks, added ahead of global routing
# Each bank draws 3 mW (the specification's figure) through its M4 supply bars into the M5 straps
# that cross it. The core grid lifts that current to M8 and M9 only at its M7 straps, one pair
# every 21.6 um, so it runs along the M6 straps over the banks first. On release 1.3's first
# layout (route_07) child B's stack stood at 6.5 mV on VSS, and the rail ends beside it read
# 7.03 mV (1.00%), against release 1.2's 0.96%. M7 straps over each bank, a VDD and a VSS strap in
# every 5.4 um, join the M6 straps to the M8 straps above at every crossing (runs/ir_01.rst).
#
# The straps are added to the grid as the floorplan built it (-existing), which keeps every shape
# of that grid. They come after the clock tree because the placer's congestion estimate reads
# them: placed at the floorplan, they moved cells and the tree's mean arrival by 12 ps at SS,
# where the die is balanced to release 1.2's. The banks' LEF obstructs M1 to M4 only.

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name floorplan_grid -existing
define_pdn_grid -name bank_straps -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0 0 0 0}
add_pdn_stripe -grid bank_straps -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
# the cut pitches of the core grid, for the spacing rules of V6 and V7
add_pdn_connect -grid bank_straps -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank_straps -layers {M7 M8} -cut_pitch 0.078
pdngen

# Each bank must now have its own M7 straps, on both nets.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    if {$count < 5} {
      utl::error FLW 960 "[$inst getName]: $count M7 straps of $net_name over the bank, expected 5 or more"
    }
    utl::info FLW 961 "[$inst getName]: $count M7 straps of $net_name over the bank"
  }
}
