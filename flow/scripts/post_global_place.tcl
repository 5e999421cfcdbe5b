# After global placement: the scan chains are stitched by location, then the spare
# cells are created, so that no spare flop joins a chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
