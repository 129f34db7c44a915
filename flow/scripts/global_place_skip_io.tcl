# After the first global placement. The spares go in first, so that the
# stitching takes their flops onto the chains.

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
