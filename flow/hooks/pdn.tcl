# Power grid
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and M9 whose M9 straps are the
# block's supply pins. M6 and M8 both run east to west, so the mesh reaches the M6 straps
# through M7 straps of 0.544 um that lie under the M9 straps. A stacked via from M9 to M6 would
# leave a 1 um pad on M7, wider than the 640 nm that M7 allows across its direction, and its
# inner cut arrays keep the default pitch, closer than V6 allows. The M7 straps take 0.544 um
# every 10.8 um, about one track in twenty.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.628
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 9.8 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 9.8 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's spacing rules for V6, V7 (45 nm) and V8 (57 nm) need wider cut pitches than the
# default arrays, whose cuts stand 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM banks
# Their supply bars lie on M4 under the M5 straps, which cross the banks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
