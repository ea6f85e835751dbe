# Port placement by side (FOOTPRINT_TCL, after the rows and tracks exist)

source [file join [file dirname [info script]] floorplan_plan.tcl]

proc vc1_port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# ports whose names match the pattern, bus bits in ascending order
proc vc1_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend found [list $name [vc1_port_index $name]]
        }
    }
    if {![llength $found]} {
        error "pins.tcl: no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 0}]
}

proc vc1_pin_group {side low high names} {
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $low $high] -group -order
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set x_mid [expr {($x0 + $x1) / 2.0}]
set y_mid [expr {($y0 + $y1) / 2.0}]

# quantizer stream: middle of the west edge, between the coefficient SRAMs
set quantizer {}
foreach pattern {q_tvalid q_tready q_tlast q_tuser* q_tdata*} {
    lappend quantizer {*}[vc1_ports $pattern]
}
set half [expr {[llength $quantizer] * $vc1_plan::edge_pin_pitch / 2.0 + 1.0}]
vc1_pin_group left [expr {$y_mid - $half}] [expr {$y_mid + $half}] $quantizer

# fabric stream: middle of the east edge, below the FIFO SRAM
set fabric {}
foreach pattern {f_tvalid f_tready f_tlast f_tdest* f_tkeep* f_tdata*} {
    lappend fabric {*}[vc1_ports $pattern]
}
set half [vc1_plan::f_band_half_height]
vc1_pin_group right [expr {$y_mid - $half}] [expr {$y_mid + $half}] $fabric

# south edge: core_clk at the centre, test and core reset ports west of it,
# fab_clk and fab_rst_n toward the east
set pitch $vc1_plan::south_pin_pitch
vc1_pin_group bottom [expr {$x_mid - 1.0}] [expr {$x_mid + 1.0}] [vc1_ports core_clk]

set west {}
foreach pattern {scan_out* scan_in* scan_en scan_clk test_mode core_rst_n} {
    lappend west {*}[vc1_ports $pattern]
}
set span [expr {[llength $west] * $pitch}]
vc1_pin_group bottom [expr {$x_mid - 3.0 - $span}] [expr {$x_mid - 3.0}] $west

set fab_x [expr {$x0 + 0.75 * ($x1 - $x0)}]
vc1_pin_group bottom [expr {$fab_x - 1.0}] [expr {$fab_x + 1.0}] [vc1_ports fab_clk]
vc1_pin_group bottom [expr {$fab_x - 4.0}] [expr {$fab_x - 2.0}] [vc1_ports fab_rst_n]

set grouped [concat $quantizer $fabric $west [vc1_ports core_clk] [vc1_ports fab_clk] [vc1_ports fab_rst_n]]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $grouped} {
        error "pins.tcl: port [$bterm getName] has no side"
    }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance $vc1_plan::edge_pin_pitch

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
            error "pins.tcl: port [$bterm getName] was not placed"
        }
        $bpin setPlacementStatus FIRM
    }
}
