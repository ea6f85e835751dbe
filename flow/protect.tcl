# Keep the buffer behind each clock gate (PRE_FLOORPLAN_TCL)

# Buffer removal during timing repair and timing-driven placement would take
# out the buffer that each clock_gate puts behind its ICG, which the clock
# tree builder takes over as the gated root.
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]] && [$iterm isInputSignal]} {
            $load setDoNotTouch 1
            incr protected
        }
    }
}
puts "protect: $protected clock gate buffers kept"

# Revision A1 adds an escape mode 3 flag to the status word by a metal-only
# change, from each lane's code_esc3 flop and the packer's lane_esc3 flops.
# Nothing reads them in A0, so the floorplan's dead-logic removal would take
# them out. They stay dont_touch until flow/scan_swap.tcl, and the floorplan
# check holds them in the placed design.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "u_packer/lane_esc3*" $name] || [string match "lanes*u_lane/code_esc3*" $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "protect: $kept escape mode 3 flops kept for revision A1"
