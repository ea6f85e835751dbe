# Revision A1 on A0's final database: the change scripts rewire spare cells,
# and only the nets they touch are routed again (FLOW_VARIANT=a1)

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. flow scan_util.tcl]

# A0's final database; nothing here needs timing, so no Liberty is read
read_db $::env(A1_START)
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# signal pin connections as {instance/pin net}
proc a1_connections {} {
    set connections {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $connections
}

# centre of a cell in microns, by name
proc a1_centre {cell} {
    set box [[sta::sta_to_db_inst [get_cells $cell]] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Nearest spare of a master (pattern) to x y that nothing uses yet: a gate
# with its output open, or a core_clk flop whose D is still on its group's
# tie net. A spare listed in A1_AVOID is passed over: an earlier try found no
# place for a new VIA12 on one of its pins (below).
proc a1_avoided {} {
    if {![info exists ::env(A1_AVOID)] || ![file exists $::env(A1_AVOID)]} {
        return {}
    }
    set stream [open $::env(A1_AVOID)]
    set names [regexp -all -inline {\S+} [read $stream]]
    close $stream
    return $names
}

proc a1_spare {master x y} {
    set best ""
    set best_distance 1e9
    set avoided [a1_avoided]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_group* $name] || ![string match $master [[$inst getMaster] getName]]} continue
        if {$name in $avoided} continue
        if {[$inst findITerm SE] ne "NULL"} {
            set d [[$inst findITerm D] getNet]
            if {$d eq "NULL" || ![string match spare_group*_low [$d getName]]} continue
            if {[vc1_scan::flop_domain $inst] ne "core_clk"} continue
        } else {
            set used 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {$used} continue
        }
        lassign [a1_centre $name] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "a1: no free spare $master"
    }
    puts [format "a1: %s at %.1f um from %.1f %.1f" $best $best_distance $x $y]
    return $best
}

# the net on a pin, both by name
proc a1_net {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        error "a1: no net on $pin"
    }
    return [get_full_name $net]
}

# a net's source past any buffers of the flow's repair
proc a1_root {net_name} {
    set net [get_nets $net_name]
    while 1 {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return [get_full_name $net]
}

# Move an instance pin to a net, or off its net (NULL). Spare gates and
# their tie nets are dont_touch, which odb enforces on every connection, so
# the flags are lifted for the edit and set back after it.
proc a1_attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set flags [list $inst [$inst isDoNotTouch]]
    foreach object [list $net $old] {
        if {$object ne "NULL"} {
            lappend flags $object [$object isDoNotTouch]
        }
    }
    foreach {object flag} $flags {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
}

# move a pin to a net, made if there is none of that name
proc a1_connect {pin net_name} {
    set block [ord::get_db_block]
    set net [get_nets -quiet $net_name]
    if {$net ne ""} {
        set net [sta::sta_to_db_net $net]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
    }
    a1_attach [sta::sta_to_db_pin [get_pins $pin]] $net
}

# a change script runs in a scope of its own
proc a1_apply {script} {
    source $script
}

# Each change in order; what it rewired goes to the log and its spares to
# eco_spares.csv for the spare map.
global_route -start_incremental

set start_connections [a1_connections]
set touched {}
set used_spares {}
set record [open $::env(RESULTS_DIR)/eco_spares.csv w]
puts $record "change,instance,master"
foreach script $::env(A1_ECO_SCRIPTS) {
    set change [regsub {^a1_} [file rootname [file tail $script]] {}]
    set before [a1_connections]
    a1_apply $script
    set after [a1_connections]
    set used {}
    dict for {pin net} $after {
        set old [dict get $before $pin]
        if {$old eq $net} continue
        puts "a1: $change: $pin $old -> $net"
        foreach name [list $old $net] {
            if {$name ne "" && $name ni $touched} {
                lappend touched $name
            }
        }
        set inst [file dirname $pin]
        if {[string match spare_group* $inst] && $inst ni $used} {
            lappend used $inst
            lappend used_spares $inst
            puts $record "$change,$inst,[[[$block findInst $inst] getMaster] getName]"
        }
    }
    puts "a1: $change uses [llength $used] spare cells"
}
close $record

if {[llength [$block getInsts]] != $start_cells} {
    error "a1: the changes added or removed cells"
}

# A1_EXTRA_NETS, where given, names nets to route again with the touched
# nets, their pins landed as the touched nets' are: a held neighbour that
# the rule check named beside a net A1 routed. make's loop (eco/a1_flow.mk)
# no longer gives it: on run F3b's A0 each neighbour routed again met other
# held neighbours (7, 15, then 20 markers in three attempts), and keep-outs
# (below) took their place.
if {[info exists ::env(A1_EXTRA_NETS)] && [file exists $::env(A1_EXTRA_NETS)]} {
    set stream [open $::env(A1_EXTRA_NETS)]
    set extra [regexp -all -inline {\S+} [read $stream]]
    close $stream
    foreach name $extra {
        if {[$block findNet $name] eq "NULL"} {
            error "a1: $name, named by the rule check, is not in the design"
        }
        if {$name ni $touched} {
            lappend touched $name
        }
    }
    puts "a1: [llength $extra] nets named by the rule check are routed again too"
}

# The router's patches of every net, and the routing of the touched nets
# with every other net held (flow/eco_route.tcl)
source [file join [file dirname [file normalize [info script]]] .. flow eco_route.tcl]
eco_route::read_patches $::env(RESULTS_DIR)/6_0_eco_held.def
set patches $eco_route::patches

# M1 stays as A0 left it. Each M1 shape of a touched net's wire (the M1
# enclosure of a VIA12, a wire or a patch) is noted with the pin under it, as
# {pin via x y x0 y0 x1 y1}: via names the via centred on x y, and is empty
# for the others. A pin's first VIA12 is where its new via goes, and any
# other shape is drawn again if the new routing doesn't repeat it.
proc a1_landings {net pins patches} {
    set block [ord::get_db_block]
    set m1 [[ord::get_db_tech] findLayer M1]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getBottomLayer] ne $m1} continue
                lappend shapes [list [$via getName] [$point getX] [$point getY] {*}[a1_via_box $via M1 [$point getX] [$point getY]]]
            } elseif {[$shape getTechLayer] eq $m1} {
                lappend shapes [list "" [$point getX] [$point getY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach patch $patches {
        lassign $patch layer x0 y0 x1 y1
        if {$layer eq "M1"} {
            lappend shapes [list "" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
        }
    }
    set landings {}
    foreach shape $shapes {
        lassign $shape via x y
        # the pin whose M1 is under x y, else the first whose outline holds
        # it; outlines of one cell's pins overlap
        set owner ""
        foreach pin $pins {
            foreach rect [a1_pin_rects [$block findITerm $pin]] {
                lassign $rect x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set owner $pin
                }
            }
            if {$owner ne ""} break
        }
        foreach pin $pins {
            set box [[$block findITerm $pin] getBBox]
            if {$owner eq "" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set owner $pin
            }
        }
        if {$owner eq ""} {
            error "a1: M1 shape of [$net getName] at $x $y is on none of its pins"
        }
        lappend landings [list $owner {*}$shape]
    }
    return $landings
}

# a via's box on one layer, placed at x y; empty if it has none there
proc a1_via_box {via layer x y} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return {}
}

# a pin's M1 shapes as boxes
proc a1_pin_rects {iterm} {
    set rects {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M1"} {
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $rects
}

# the parts of a box that none of the rects cover
proc a1_outside {box rects} {
    set pieces [list $box]
    foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$rx0 >= $x1 || $rx1 <= $x0 || $ry0 >= $y1 || $ry1 <= $y0} {
                lappend left $piece
                continue
            }
            if {$x0 < $rx0} {
                lappend left [list $x0 $y0 $rx0 $y1]
            }
            if {$rx1 < $x1} {
                lappend left [list $rx1 $y0 $x1 $y1]
            }
            set middle_x0 [expr {max($x0, $rx0)}]
            set middle_x1 [expr {min($x1, $rx1)}]
            if {$y0 < $ry0} {
                lappend left [list $middle_x0 $y0 $middle_x1 $ry0]
            }
            if {$ry1 < $y1} {
                lappend left [list $middle_x0 $ry1 $middle_x1 $y1]
            }
        }
        set pieces $left
    }
    return $pieces
}

set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set touched_pins {}
dict for {pin name} $start_connections {
    if {$name in $touched} {
        dict lappend touched_pins $name $pin
    }
}
set landings {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $touched_pins $name]} continue
    set net_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    lappend landings {*}[a1_landings $net [dict get $touched_pins $name] $net_patches]
}
puts "a1: [llength $landings] M1 landings on the touched nets"

# A0's escape from each VIA12 of a touched net: the VIA23 that its M2 runs
# to along the track, within four M3 pitches and with no other VIA12 of the
# net on the way, or one stacked on it; as {x y}, by VIA12 place. A pin that
# keeps its A0 VIA12 keeps this escape too, its pad then reaching up to M3.
# With the pad at the VIA12 alone the router ran M2 through a held
# neighbour's VIA12 where A0 had gone along the track to M3: on run F3b's
# A0, net5507 from u_packer/u_status/_716_/B over _186_'s VIA12 44 nm away,
# and with _186_ routed too in the next attempt, _186_ was left without
# wiring.
proc a1_escapes {net} {
    set tech [ord::get_db_tech]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set m2 {}
    set via12 {}
    set via23 {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                set point [$path_shape cget -point]
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M1"} {
                    lappend via12 [list [$point getX] [$point getY]]
                } elseif {$bottom eq "M2" && [$via getName] eq "VIA23"} {
                    lappend via23 [list [$point getX] [$point getY]]
                }
            } elseif {[[$shape getTechLayer] getName] eq "M2"} {
                lappend m2 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set pitch [[$tech findLayer M3] getPitch]
    set escapes {}
    foreach point $via12 {
        lassign $point x y
        set best ""
        set best_distance [expr {4 * $pitch + 1}]
        foreach candidate $via23 {
            lassign $candidate vx vy
            if {$vy != $y} continue
            set distance [expr {abs($vx - $x)}]
            if {$distance >= $best_distance} continue
            if {$distance > 0} {
                # one M2 segment of the net covers both points
                set joined 0
                foreach rect $m2 {
                    lassign $rect x0 y0 x1 y1
                    if {$y0 <= $y && $y <= $y1 && $x0 <= min($x, $vx) && max($x, $vx) <= $x1} {
                        set joined 1
                    }
                }
                if {!$joined} continue
                set between 0
                foreach other $via12 {
                    lassign $other ox oy
                    if {$oy == $y && $ox > min($x, $vx) && $ox < max($x, $vx)} {
                        set between 1
                    }
                }
                if {$between} continue
            }
            set best [list $vx $vy]
            set best_distance $distance
        }
        if {$best ne ""} {
            dict set escapes $x,$y $best
        }
    }
    return $escapes
}
set escapes {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    dict set escapes $name [a1_escapes $net]
}

# The touched nets are routed afresh; one that a change left without pins
# goes.
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "a1: $name has no pins left"
        odb::dbNet_destroy $net
    }
}
puts "a1: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_a1.rpt

# Every other routed net is held, since the router would otherwise rip up
# and route the whole block again (23.7 GB and a fifth of its first pass in
# 19 minutes at 4 threads on this layout).
eco_route::hold_routed

# Each M1 pin of a touched net is routed to an M2 pad of its own, a block
# pin for the time of routing, and its VIA12 goes in under the pad
# afterwards, so the router draws nothing on M1 or V1. The router's own
# access points don't serve here: even with via-in-pin on M1 it lands
# beside a bar that sits off the M3 tracks, with 11 nm of the enclosure off
# an 18 nm pin segment. A pin still on its A0 net gets its pad at its A0
# VIA12, which keeps A0's enclosure exactly. A pin that changed nets, or
# had no VIA12, gets a new one inside its M1 (below); its A0 landing stays
# as M1. Pins that reach M2 in the cell (the scan flops' D and SI) need no
# VIA12 and are routed as they are.
set via12 [$tech findVia VIA12]
set landing_vias {}
foreach landing $landings {
    lassign $landing pin via x y
    if {$via ne "" && ![dict exists $landing_vias $pin]} {
        dict set landing_vias $pin [list $via $x $y]
    }
}
set spots {}
set open_pins {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin_layers {}
        foreach geometry [$iterm getGeometries] {
            lappend pin_layers [[lindex $geometry 0] getName]
        }
        if {"M2" in $pin_layers} continue
        if {[dict exists $landing_vias $pin] && [dict get $start_connections $pin] eq $name} {
            lassign [dict get $landing_vias $pin] via x y
            set escape {}
            if {[dict exists $escapes $name $x,$y]} {
                set escape [dict get $escapes $name $x,$y]
            }
            dict set spots $pin [list $name $via $x $y $escape]
        } else {
            lappend open_pins $pin
        }
    }
}

# Other nets' M2, V1, V2 and M3 within 0.2 um of the pins that need a
# VIA12 (wiring, supply grid, pads and cell pins), as {layer net box},
# found through 1 um bins
set bins {}
foreach pin [concat $open_pins [dict keys $spots]] {
    set box [[$block findITerm $pin] getBBox]
    for {set x [expr {([$box xMin] - 200) / 1000}]} {$x <= ([$box xMax] + 200) / 1000} {incr x} {
        for {set y [expr {([$box yMin] - 200) / 1000}]} {$y <= ([$box yMax] + 200) / 1000} {incr y} {
            dict set bins $x,$y {}
        }
    }
}
proc a1_bin {bins_name layer net x0 y0 x1 y1} {
    upvar $bins_name bins
    for {set x [expr {$x0 / 1000}]} {$x <= $x1 / 1000} {incr x} {
        for {set y [expr {$y0 / 1000}]} {$y <= $y1 / 1000} {incr y} {
            if {[dict exists $bins $x,$y]} {
                dict lappend bins $x,$y [list $layer $net $x0 $y0 $x1 $y1]
            }
        }
    }
}
set layers {M2 V1 V2 M3}
# A pad's shapes as {layer x0 y0 x1 y1}: the VIA12's M2 and cut, and with
# an escape {x y} the M2 along the track to it and the VIA23 there
proc a1_pad_shapes {via x y escape} {
    set tech [ord::get_db_tech]
    set shapes {}
    foreach layer {M2 V1} {
        lappend shapes [list $layer {*}[a1_via_box [$tech findVia $via] $layer $x $y]]
    }
    if {[llength $escape]} {
        lassign $escape ex ey
        set half [expr {[[$tech findLayer M2] getWidth] / 2}]
        if {$ex != $x} {
            lappend shapes [list M2 [expr {min($x, $ex) - $half}] [expr {$y - $half}] [expr {max($x, $ex) + $half}] [expr {$y + $half}]]
        }
        foreach layer {M2 V2 M3} {
            lappend shapes [list $layer {*}[a1_via_box [$tech findVia VIA23] $layer $ex $ey]]
        }
    }
    return $shapes
}
dict for {pin spot} $spots {
    lassign $spot name via x y
    foreach shape [a1_pad_shapes $via $x $y {}] {
        a1_bin bins [lindex $shape 0] $name {*}[lrange $shape 1 end]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach layer $layers {
                    set via_box [a1_via_box $via $layer $x $y]
                    if {[llength $via_box]} {
                        a1_bin bins $layer $name {*}$via_box
                    }
                }
            } elseif {[[$box getTechLayer] getName] in $layers} {
                a1_bin bins [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $bins [expr {[$box xMin] / 1000}],[expr {[$box yMin] / 1000}]]
        && ![dict exists $bins [expr {[$box xMax] / 1000}],[expr {[$box yMax] / 1000}]]} continue
    foreach iterm [$inst getITerms] {
        set name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] in $layers} {
                a1_bin bins [$layer getName] $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}

# How far a VIA12 at x y stands from other nets' M2 and V1, less what the
# rules ask (18 nm, 20 across a corner, 36 end to end along the track), and
# its ways out for the router: along the track to either side, or up on one
# of the M3 tracks within 18 nm.
proc a1_room {x y own shapes m3_tracks} {
    set via [[ord::get_db_tech] findVia VIA12]
    set pad [a1_via_box $via M2 $x $y]
    set cut [a1_via_box $via V1 $x $y]
    set clearance 1e9
    set left 1e9
    set right 1e9
    set up {}
    foreach column $m3_tracks {
        if {abs($column - $x) <= 18} {
            lappend up $column
        }
    }
    foreach shape $shapes {
        lassign $shape layer owner x0 y0 x1 y1
        if {$owner eq $own} continue
        if {$layer in {M3 V2}} {
            set free {}
            foreach column $up {
                if {$x1 <= $column - 27 || $x0 >= $column + 27 || $y1 <= $y - 60 || $y0 >= $y + 60} {
                    lappend free $column
                }
            }
            set up $free
            continue
        }
        lassign [expr {$layer eq "M2" ? $pad : $cut}] px0 py0 px1 py1
        set gap_x [expr {max($x0 - $px1, $px0 - $x1, 0)}]
        set gap_y [expr {max($y0 - $py1, $py0 - $y1, 0)}]
        if {$gap_x > 0 && $gap_y > 0} {
            set margin [expr {hypot($gap_x, $gap_y) - 20}]
        } elseif {$layer eq "M2" && $gap_y == 0} {
            set margin [expr {$gap_x - 36}]
            if {$x0 >= $px1} {
                set right [expr {min($right, $gap_x)}]
            } else {
                set left [expr {min($left, $gap_x)}]
            }
        } else {
            set margin [expr {max($gap_x, $gap_y) - 18}]
        }
        set clearance [expr {min($clearance, $margin)}]
    }
    set ways [expr {($left >= 90) + ($right >= 90) + ([llength $up] > 0)}]
    return [list $clearance $ways]
}

# other nets' shapes in the bins around a box
proc a1_near {bins_name box} {
    upvar $bins_name bins
    set shapes {}
    lassign $box x0 y0 x1 y1
    for {set x [expr {($x0 - 200) / 1000}]} {$x <= ($x1 + 200) / 1000} {incr x} {
        for {set y [expr {($y0 - 200) / 1000}]} {$y <= ($y1 + 200) / 1000} {incr y} {
            if {[dict exists $bins $x,$y]} {
                lappend shapes {*}[dict get $bins $x,$y]
            }
        }
    }
    return $shapes
}

# A pad at A0's VIA12 keeps A0's escape only where it has no way out of
# its own: neither along its track to either side nor up (a1_room). With
# every A0 escape kept (221 pads on run F3b's A0) the router ended its ten
# passes with ten markers on the spare tie net of group 18, and the rule
# check found 273 markers on the routed nets, most of them M3 minimum area
# at the escapes' VIA23 and V2 cut shorts beside them.
set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
set kept 0
dict for {pin spot} $spots {
    lassign $spot name via x y escape
    if {![llength $escape]} continue
    set up {}
    foreach column $m3_tracks {
        if {abs($column - $x) <= 18} {
            lappend up $column
        }
    }
    lassign [a1_room $x $y $name [a1_near bins [list $x $y $x $y]] $up] clearance ways
    if {$ways} {
        dict set spots $pin [list $name $via $x $y {}]
        continue
    }
    incr kept
    foreach shape [lrange [a1_pad_shapes $via $x $y $escape] 2 end] {
        a1_bin bins [lindex $shape 0] $name {*}[lrange $shape 1 end]
    }
}
puts "a1: $kept pads at A0's VIA12 with no way out keep A0's escape to M3"

# A new VIA12 goes on an M2 track with its M1 enclosure inside the pin,
# clear of other nets, with the most ways out (two are plenty), and then
# the most room. The pads are fixed while the router works, and it checks
# nothing between fixed shapes, so the clearance is asked for here.
set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set m1_tracks [[$block findTrackGrid $m1] getGridX]
set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
set placed {}
foreach pin $open_pins {
    set iterm [$block findITerm $pin]
    set name [[$iterm getNet] getName]
    set rects [a1_pin_rects $iterm]
    set box [$iterm getBBox]
    set shapes $placed
    for {set x [expr {([$box xMin] - 200) / 1000}]} {$x <= ([$box xMax] + 200) / 1000} {incr x} {
        for {set y [expr {([$box yMin] - 200) / 1000}]} {$y <= ([$box yMax] + 200) / 1000} {incr y} {
            lappend shapes {*}[dict get $bins $x,$y]
        }
    }
    set columns {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend columns [expr {($x0 + $x1) / 2}]
    }
    foreach x $m1_tracks {
        if {$x > [$box xMin] && $x < [$box xMax]} {
            lappend columns $x
        }
    }
    set pin_m3_tracks {}
    foreach x $m3_tracks {
        if {$x >= [$box xMin] - 18 && $x <= [$box xMax] + 18} {
            lappend pin_m3_tracks $x
        }
    }
    set best ""
    set best_key {-1 -1e9}
    foreach x [lsort -integer -unique $columns] {
        foreach y $m2_tracks {
            if {$y <= [$box yMin] || $y >= [$box yMax]} continue
            if {[llength [a1_outside [a1_via_box $via12 M1 $x $y] $rects]]} continue
            lassign [a1_room $x $y $name $shapes $pin_m3_tracks] clearance ways
            if {$clearance < 0 || !$ways} continue
            set key [list [expr {min($ways, 2)}] [expr {min($clearance, 36)}]]
            if {[lindex $key 0] > [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
                set best [list $x $y]
                set best_key $key
            }
        }
    }
    if {$best eq ""} {
        # A spare whose pin has no such place goes on the avoid list, and
        # make runs the changes again with the next spare (eco/a1_flow.mk):
        # on run F4's A0, spare_group13_ao22_5/A2 had none.
        set inst [file dirname $pin]
        if {[string match spare_group* $inst] && [info exists ::env(A1_AVOID)]} {
            set stream [open $::env(A1_AVOID) a]
            puts $stream $inst
            close $stream
            error "a1: no VIA12 inside $pin that is clear of other nets and can be reached; $inst is avoided from now on"
        }
        error "a1: no VIA12 inside $pin that is clear of other nets and can be reached"
    }
    lassign $best x y
    dict set spots $pin [list $name VIA12 $x $y]
    foreach layer {M2 V1} {
        lappend placed [list $layer $name {*}[a1_via_box $via12 $layer $x $y]]
    }
}

# The pads take the pins' places on their nets, with their metal shapes.
# A tie net is dont_touch, so its flag is lifted while its block pins are
# made and removed.
proc a1_pad {net name shapes} {
    set flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    set bterm [odb::dbBTerm_create $net $name]
    $net setDoNotTouch $flag
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer in {M2 M3}} {
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        }
    }
    $bpin setPlacementStatus PLACED
    return $bterm
}

set pads {}
set escaped 0
dict for {pin spot} $spots {
    lassign $spot name via x y escape
    set net [$block findNet $name]
    set bterm [a1_pad $net a1_pad_[llength $pads] [a1_pad_shapes $via $x $y $escape]]
    a1_attach [$block findITerm $pin] NULL
    lappend pads [list $bterm $pin $via $x $y $escape]
    if {[llength $escape]} {
        incr escaped
    }
}
puts "a1: [llength $pads] pins routed to pads, [expr {[llength $pads] - [llength $open_pins]}] of them at A0's VIA12, $escaped with A0's escape to M3"

# Incremental global routing gives new guides only to nets whose
# connections changed, not to a net whose wire alone went (a net named by
# the rule check): the router then left each such net without wiring and
# reported no violation (six of them on run F3b's A0), and taking a pin
# off such a net and putting it back did not mark it either. Those nets
# are globally routed here, with every other routed net held, after the
# pads are made: the router's pin access that this runs first loads the
# design into the router, which then knows no pad made after it
# (DRT-0104).
set unguided {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    puts "a1: [llength $unguided] nets without guides routed globally again: [join $unguided { }]"
    eco_route::reroute $unguided
}

# Keep-outs from the rule check after an earlier attempt (eco/a1_flow.mk),
# one marker on a net that A1 routed a line, "layer x0 y0 x1 y1" in um.
# The router does not judge corner spacing against held wiring, and routing
# the held neighbour again as well (A1_EXTRA_NETS) spread the markers to
# further neighbours on run F3b's A0 (7, then 15 markers). So each marker's
# spot becomes a routing obstruction for this routing alone, grown by the
# layer's wire width, and A1's nets keep clear of the held neighbour there.
# A keep-out that would cover part of a pad on its layer, or lie on M3 or
# V2 over an M2 pad, is left out, since each pad must stay reachable.
# When that pad is a pin of a spare that the changes use (an unused
# spare's inputs stay on their tie net, which is routed again with its
# pads at A0's VIA12), the spare goes on the avoid list and
# make runs the attempt again with the next spare (eco/a1_flow.mk): on run
# F4's A0 the router left an M2 short between the pads of
# spare_group24_ao22_0/A2 and /B1, whose keep-out was left out beside the
# pads in the two attempts after it, so that it went to sign-off.
set keepouts {}
if {[info exists ::env(A1_KEEPOUTS)] && [file exists $::env(A1_KEEPOUTS)]} {
    set unit [$block getDbUnitsPerMicron]
    set pad_shapes {}
    foreach pad $pads {
        foreach bpin [[lindex $pad 0] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pad_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [lindex $pad 1]]
            }
        }
    }
    set left_out 0
    set spares_beside {}
    set stream [open $::env(A1_KEEPOUTS)]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
            error "a1: unread keep-out line: $line"
        }
        lassign $line layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "a1: keep-out on unknown layer $layer"
        }
        set grow [$tech_layer getWidth]
        set box [list [expr {round($x0 * $unit) - $grow}] [expr {round($y0 * $unit) - $grow}] \
            [expr {round($x1 * $unit) + $grow}] [expr {round($y1 * $unit) + $grow}]]
        lassign $box bx0 by0 bx1 by1
        set touches 0
        foreach shape $pad_shapes {
            lassign $shape pad_layer px0 py0 px1 py1 pad_pin
            if {$pad_layer ne $layer && !($pad_layer eq "M2" && $layer in {V2 M3})} continue
            if {$px0 < $bx1 && $px1 > $bx0 && $py0 < $by1 && $py1 > $by0} {
                set touches 1
                set pad_inst [file dirname $pad_pin]
                if {$pad_inst in $used_spares && $pad_inst ni $spares_beside} {
                    lappend spares_beside $pad_inst
                }
            }
        }
        if {$touches} {
            puts "a1: keep-out on $layer at $x0 $y0 left out beside a pad"
            incr left_out
            continue
        }
        lappend keepouts [odb::dbObstruction_create $block $tech_layer {*}$box]
    }
    close $stream
    puts "a1: [llength $keepouts] keep-outs from the rule check, $left_out left out beside a pad"
    if {[llength $spares_beside] && [info exists ::env(A1_AVOID)]} {
        set stream [open $::env(A1_AVOID) a]
        puts $stream [join $spares_beside \n]
        close $stream
        error "a1: a keep-out from the rule check lies beside the pads of [join $spares_beside {, }]; avoided from now on"
    }
}

# A held net that DRT-1231 makes the router release is routed without pads,
# and its A0 M1 landings were not noted, so that stops the run.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set held_before [dict keys $eco_route::held]
eco_route::route 6_0_eco $route_args
set released {}
foreach name $held_before {
    if {![dict exists $eco_route::held $name]} {
        lappend released $name
    }
}
if {[llength $released]} {
    error "a1: DRT-1231 released nets that the changes did not touch, whose M1 is not kept: [join $released { }]"
}
eco_route::release_all
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# pins back on their nets, each with its VIA12 under its pad and A0's
# escape where the pad had it. The router gives every net of a pad a wire;
# one left without stops the run here, before the M1 landings below would
# give it one.
set encoder [odb::dbWireEncoder]
set unwired {}
foreach pad $pads {
    lassign $pad bterm pin via x y escape
    set net [$bterm getNet]
    set flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $net setDoNotTouch $flag
    a1_attach [$block findITerm $pin] $net
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $unwired} {
            lappend unwired [$net getName]
        }
        continue
    }
    $encoder append [$net getWire]
    $encoder newPath $m1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via]
    if {[llength $escape]} {
        lassign $escape ex ey
        if {$ex != $x} {
            $encoder addPoint $ex $ey
        }
        $encoder addTechVia [$tech findVia VIA23]
    }
    $encoder end
}
if {[llength $unwired]} {
    error "a1: the router left [llength $unwired] nets without wiring: [join $unwired { }]"
}


# M1 landings of A0 that the new routing does not repeat are drawn again as
# M1 patches on the net of the pin under them
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set redrawn 0
foreach landing $landings {
    lassign $landing pin via x y x0 y0 x1 y1
    set net [[$block findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "a1: $pin has lost its net and its M1 landing"
    }
    set wire [$net getWire]
    set repeated 0
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set point [$path_shape cget -point]
                if {![$shape isVia] || [$point getX] != $x || [$point getY] != $y} continue
                set via [$shape getTechVia]
                if {$via ne "NULL" && [$via getBottomLayer] eq $m1} {
                    set repeated 1
                }
            }
        }
    }
    if {$repeated} continue

    # A landing one wire wide goes in as a short M1 segment. A lone patch
    # on a net without other wiring stops the extractor (tmg_conn), which is
    # the case of the status tie's net.
    set half [expr {[$m1 getWidth] / 2}]
    if {$x1 - $x0 == 2 * $half && $y1 - $y0 > 2 * $half} {
        set ends [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $half}] [expr {($x0 + $x1) / 2}] [expr {$y1 - $half}]]
    } elseif {$y1 - $y0 == 2 * $half && $x1 - $x0 > 2 * $half} {
        set ends [list [expr {$x0 + $half}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $half}] [expr {($y0 + $y1) / 2}]]
    } elseif {$wire ne "NULL"} {
        set ends {}
    } else {
        error "a1: M1 landing on $pin cannot be drawn on a net without wiring"
    }
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $m1 ROUTED
    if {[llength $ends]} {
        lassign $ends from_x from_y to_x to_y
        $encoder addPoint $from_x $from_y
        $encoder addPoint $to_x $to_y
    } else {
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
    incr redrawn
}
puts "a1: $redrawn M1 landings of A0 drawn again"

# Every VIA12 of a touched net has its M1 enclosure inside its pin or on
# A0's M1 there; any other changed the M1 mask.
set allowed {}
foreach landing $landings {
    lassign $landing pin via x y x0 y0 x1 y1
    dict lappend allowed $pin [list $x0 $y0 $x1 $y1]
}
set unit [$block getDbUnitsPerMicron]
set vias 0
set overhangs {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] || [$shape getTechVia] eq "NULL" || [[$shape getTechVia] getBottomLayer] ne $m1} continue
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            set enclosure [a1_via_box [$shape getTechVia] M1 $x $y]
            set owner ""
            set rects {}
            foreach iterm [$net getITerms] {
                foreach rect [a1_pin_rects $iterm] {
                    lassign $rect x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    }
                }
                if {$owner ne ""} {
                    set rects [a1_pin_rects $iterm]
                    if {[dict exists $allowed $owner]} {
                        lappend rects {*}[dict get $allowed $owner]
                    }
                    break
                }
            }
            set area 0
            foreach piece [a1_outside $enclosure $rects] {
                lassign $piece x0 y0 x1 y1
                set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
            }
            incr vias
            if {$owner eq ""} {
                lappend overhangs [format "%s at %.3f %.3f on no pin" $name [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
            } elseif {$area} {
                lappend overhangs [format "%s at %.3f %.3f, %.0f nm2 off %s" $name [expr {double($x) / $unit}] [expr {double($y) / $unit}] \
                    [expr {$area * 1e6 / $unit / $unit}] $owner]
            }
        }
    }
}
if {[llength $overhangs]} {
    error "a1: [llength $overhangs] of $vias VIA12s change M1: [join $overhangs {; }]"
}
puts "a1: $vias VIA12s on the touched nets, all inside their pins or on A0's M1"

if {![design_is_routed]} {
    error "a1: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(A1_START)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
