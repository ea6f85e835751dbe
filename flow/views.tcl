# Hand-off views of a routed database, one corner or one mode a session (flow.mk: views-only)

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set start [clock seconds]
file mkdir $out
read_db $::env(VIEWS_DB)

# one corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output
set corner_libraries {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
define_corners $corner
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
}

set ::clock_tree_built 1

if {[info exists ::env(VIEWS_MODE)]} {
    # the mode's constraints, resolved against the extracted layout at this corner
    read_spef [file join $out vc1_vlc_$corner.spef]
    set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
    read_sdc $::env(VC1_VLC_SDC)
    write_sdc -no_timestamp [file join $out vc1_vlc_$::env(VIEWS_MODE).sdc]
} else {
    # parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file join $out vc1_vlc_$corner.spef]
    read_spef [file join $out vc1_vlc_$corner.spef]

    # Timing model from the functional mode with no driving cell on any
    # input. write_timing_model counts a port's driving cell into every arc
    # from it (about 25 ps on a clock port), and the chip's own drivers
    # come on top at the next level. set_drive 0 does not remove a driving
    # cell, so the command is set aside while the constraints are read.
    set ::env(SIGNOFF_MODE) func
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(VC1_VLC_SDC)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    write_timing_model -library_name vc1_vlc_$corner -cell_name vc1_vlc [file join $out vc1_vlc_$corner.lib]

    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers [file join $out vc1_vlc.lef]
        write_verilog -remove_cells [find_physical_only_masters] [file join $out vc1_vlc.v]
    }
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
puts [format "views: %s written to %s in %d s, peak %.1f GB" \
    [expr {[info exists ::env(VIEWS_MODE)] ? "$::env(VIEWS_MODE) constraints" : "$corner corner"}] \
    $out [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}]]
