# After global placement: spare groups, the scan chains through them, and
# the scan enable tree
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] enable_tree.tcl]
