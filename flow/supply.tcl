# Supply pins of every cell on VDD and VSS

# The supply rules skip untouchable cells (clock gate buffers, spare gates),
# so they are released while the rules apply.
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
