# After global placement
# The spares come after the stitching, whose sweep of dead logic would take them out.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
