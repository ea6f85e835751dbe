# Core and die from the synthesized standard-cell area (SYNTH_ODB in, SIZE_FILE out)

source [file join [file dirname [info script]] floorplan_plan.tcl]

foreach name {SYNTH_ODB SIZE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "core_size.tcl: $name is not set"
    }
}
if {![file exists $::env(SYNTH_ODB)]} {
    error "core_size.tcl: $::env(SYNTH_ODB) is missing"
}
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area and SRAM sizes
set cell_area 0.0
set cell_count 0
set buffer_count 0
set inverter_count 0
set flop_count 0
set sizes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        dict set sizes [$master getName] [list $width $height]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        incr cell_count
        switch -glob -- [$master getName] {
            BUF* - HB* {incr buffer_count}
            INV* {incr inverter_count}
            DFF* - SDF* {incr flop_count}
        }
    }
}
foreach master [list $vc1_plan::coef_master $vc1_plan::fifo_master $vc1_plan::plane_master] {
    if {![dict exists $sizes $master]} {
        error "core_size.tcl: the netlist has no $master"
    }
}

lassign [vc1_plan::size_core $cell_area $sizes] die core utilization blocked
lassign $core x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
puts [format "core_size: %d standard cells, %.1f um2" $cell_count $cell_area]
puts [format "core_size: %d without buffers, %d without buffers and inverters, %d flops" \
    [expr {$cell_count - $buffer_count}] [expr {$cell_count - $buffer_count - $inverter_count}] $flop_count]
puts [format "core_size: core %.3f x %.3f um (%.4f : 1), %.1f um2 blocked by SRAMs and halos" \
    $width $height [expr {$width / $height}] $blocked]
puts [format "core_size: starting utilization %.2f%% (cells over the core left to them)" \
    [expr {100.0 * $utilization}]]

set out [open $::env(SIZE_FILE) w]
puts $out "DIE_AREA=\"[join [lmap v $die {format %.3f $v}] { }]\""
puts $out "CORE_AREA=\"[join [lmap v $core {format %.3f $v}] { }]\""
puts $out "SYNTH_CELL_AREA=[format %.3f $cell_area]"
close $out
