# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cell groups, out of the chains
source [file join [file dirname [info script]] spare_cells.tcl]

# Connect the supply pins of the buffers that placement and stitching
# inserted, since nothing else does so before the final report.
global_connect
