# vc1_vlc constraints for the modes func, shift and capture (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "vc1_vlc.sdc: unknown mode '$mode' (func, shift or capture)"
}

# The flow copies this file into its results folder, so it passes the
# folder of the other files in CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source /opt/signoff/sdc.tcl

foreach part {clocks.sdc modes.sdc boundary.sdc quantizer.sdc fabric.sdc test.sdc crossings.sdc} {
    source [file join $constraints_dir $part]
}
