# After detailed placement: supplies for the buffers that placement added
source [file join [file dirname [info script]] supply.tcl]
