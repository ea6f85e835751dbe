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
