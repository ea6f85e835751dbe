# SRAM placement (MACRO_PLACEMENT_TCL, and again after the macro placer)

source [file join [file dirname [info script]] floorplan_plan.tcl]

proc vc1_instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core [lmap v [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
    expr {double($v) / $dbu}
}]

set kinds [dict create \
    coef $vc1_plan::coef_master \
    fifo $vc1_plan::fifo_master \
    plane $vc1_plan::plane_master]
set expected [dict create coef 2 fifo 1 plane 8]
set sizes {}
set instances {}
dict for {kind master_name} $kinds {
    set insts [vc1_instances_of $master_name]
    if {[llength $insts] != [dict get $expected $kind]} {
        error "macros.tcl: [llength $insts] instances of $master_name, expected [dict get $expected $kind]"
    }
    set master [[lindex $insts 0] getMaster]
    dict set sizes $master_name [list [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}]]
    dict set instances $kind $insts
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni [dict values $kinds]} {
        error "macros.tcl: no site for macro [$inst getName]"
    }
}

set sites [vc1_plan::macro_sites $core $sizes]
foreach site $sites {
    lassign $site kind index x y width height orient
    set inst [lindex [dict get $instances $kind] $index]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-16s %-2s at %8.3f %8.3f" [$inst getName] \
        [[$inst getMaster] getName] $orient [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}]]
}
puts [format "macros: plane SRAM channels %.2f um wide" [vc1_plan::plane_gap $sites]]

# utilization: cells over the core less SRAMs and halos
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
lassign $core x0 y0 x1 y1
set blocked [vc1_plan::union_area [vc1_plan::keepout_rects [vc1_plan::site_outlines $sites]] $core]
set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
if {[info exists ::env(SYNTH_CELL_AREA)]} {
    puts [format "macros: starting utilization %.2f%% (synthesized cells %.1f um2 over %.1f um2)" \
        [expr {100.0 * $::env(SYNTH_CELL_AREA) / $free}] $::env(SYNTH_CELL_AREA) $free]
}
puts [format "macros: utilization with scan flops %.2f%% (%.1f um2)" \
    [expr {100.0 * $cell_area / $free}] $cell_area]
