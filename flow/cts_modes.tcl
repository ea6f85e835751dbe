# Hold repair in one test mode after the clock tree (SIGNOFF_MODE capture or shift)

# The flow repairs the functional mode only. In capture mode scan_clk runs
# both trees, so the core_clk to fab_clk crossings get a hold check that the
# functional mode leaves out; shift mode times the chains on scan_clk.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_cts_modes.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement

puts "cts_modes: $mode before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] channels.tcl]
detailed_placement
source [file join [file dirname [info script]] supply.tcl]
estimate_parasitics -placement
puts "cts_modes: $mode after repair"
report_worst_slack -min
report_worst_slack -max

ord::write_db $::env(RESULTS_DIR)/4_2_cts_modes.odb
