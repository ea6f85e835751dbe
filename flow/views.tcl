# Hand-off views of the final database, one corner a session (flow.mk: views)
#
# The flow runs this once for each corner with CORNERS set to that corner
# alone, since with several corners loaded a timing view takes the slow
# corner's clock-to-output at the fast one too. Each session extracts the
# routed database and writes the corner's Liberty model; the slow session
# also writes the abstract LEF, the netlist, the SPEF and the constraints.
# Inputs, by environment: VIEW_ODB, VIEW_DIR, VIEW_CORNER (slow or fast).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $views vc1_vlc_$corner.spef]
write_spef $spef
read_spef $spef

# functional mode, clocks propagated through the built trees
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)
# The boundary constraints give every input a driving cell, which the model
# would count into each arc from that input; the chip's own drivers set it.
set_drive 0 [all_inputs]

write_timing_model -library_name vc1_vlc_$corner -cell_name vc1_vlc [file join $views vc1_vlc_$corner.lib]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views vc1_vlc.lef]
    write_verilog [file join $views vc1_vlc.v]
    write_sdc -no_timestamp [file join $views vc1_vlc.sdc]
}
puts "views: $corner views written to $views"
