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
# tie net.
proc a1_spare {master x y} {
    set best ""
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_group* $name] || ![string match $master [[$inst getMaster] getName]]} continue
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

# Move a pin to a net, made if there is none of that name. Spare gates and
# their tie nets are dont_touch, which odb enforces on every connection, so
# the flags are lifted for the edit and set back after it.
proc a1_connect {pin net_name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [get_nets -quiet $net_name]
    if {$net ne ""} {
        set net [sta::sta_to_db_net $net]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
    }
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set flags [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend flags $old [$old isDoNotTouch]
    }
    foreach {object flag} $flags {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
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
            puts $record "$change,$inst,[[[$block findInst $inst] getMaster] getName]"
        }
    }
    puts "a1: $change uses [llength $used] spare cells"
}
close $record

if {[llength [$block getInsts]] != $start_cells} {
    error "a1: the changes added or removed cells"
}

# The router's patches of every net, and the routing of the touched nets
# with every other net held (flow/eco_route.tcl)
source [file join [file dirname [file normalize [info script]]] .. flow eco_route.tcl]
eco_route::read_patches $::env(RESULTS_DIR)/6_0_eco_held.def
set patches $eco_route::patches

# M1 stays as A0 left it. Each M1 shape of a touched net's wire (the M1
# landing of a VIA12, or a patch) is noted with the pin under it, so that it
# can be drawn again on that pin's net if the new routing lands elsewhere.
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set touched_pins {}
dict for {pin name} $start_connections {
    if {$name in $touched} {
        dict lappend touched_pins $name $pin
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set landings {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $touched_pins $name]} continue
    set shapes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set point [$path_shape cget -point]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getBottomLayer] ne $m1} continue
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m1} {
                        lappend shapes [list [$point getX] [$point getY] [expr {[$point getX] + [$box xMin]}] \
                            [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m1} {
                lappend shapes [list [$point getX] [$point getY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lassign $patch layer x0 y0 x1 y1
            if {$layer eq "M1"} {
                lappend shapes [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
            }
        }
    }
    foreach shape $shapes {
        lassign $shape x y
        set owner ""
        foreach pin [dict get $touched_pins $name] {
            set box [[$block findITerm $pin] getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set owner $pin
                break
            }
        }
        if {$owner eq ""} {
            error "a1: M1 shape of $name at $x $y is on none of its pins"
        }
        lappend landings [list $owner {*}$shape]
    }
}
puts "a1: [llength $landings] M1 landings on the touched nets"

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
# 19 minutes at 4 threads on this layout). New VIA12s must land inside
# their M1 pins, to leave M1 as it is.
eco_route::hold_routed
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
eco_route::route 6_0_eco $route_args
eco_route::release_all

# M1 landings of A0 that the new routing does not repeat are drawn again as
# M1 patches on the net of the pin under them
set encoder [odb::dbWireEncoder]
set redrawn 0
foreach landing $landings {
    lassign $landing pin x y x0 y0 x1 y1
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

if {![design_is_routed]} {
    error "a1: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(A1_START)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
