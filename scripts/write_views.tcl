# Hand-off views of the final layout, one corner a session
# Environment: ODB_FILE, LIB_FILES and SPEF_FILE (the corner's Liberty and sign-off's parasitics),
# SDC_FILE (read without the port drivers), VIEW_TOOL_TCL (the layout tool's timer settings),
# CORNER (ss or ff), OUT_DIR, and WRITE_LAYOUT_VIEWS=1 in one session only

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# parasitics of sign-off at this corner, before the constraints measure the tree
read_spef $::env(SPEF_FILE)

set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# timer settings, so that the models time the block as sign-off does
source $::env(VIEW_TOOL_TCL)

set out $::env(OUT_DIR)
set corner $::env(CORNER)
write_timing_model -library_name scrubbird_$corner $out/scrubbird_$corner.lib

if {[info exists ::env(WRITE_LAYOUT_VIEWS)] && $::env(WRITE_LAYOUT_VIEWS)} {
  write_abstract_lef -bloat_occupied_layers $out/scrubbird.lef

  set removed {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $out/scrubbird.v
}
