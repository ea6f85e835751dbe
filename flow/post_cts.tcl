# After the clock tree: port budgets against the built tree, then repair (POST_CTS_TCL)

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again. SDC_FILE is gone by this
# stage; config.mk passes the same file as VC1_VLC_SDC.
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] supply.tcl]
