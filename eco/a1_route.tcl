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

# The router's patches (RECT) of every net, from a DEF of the block: the wire
# path iterator does not give them.
set patch_def $::env(RESULTS_DIR)/6_0_eco_held.def
write_def $patch_def
set patches {}
set stream [open $patch_def]
while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} break
}
while {[gets $stream line] >= 0} {
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net_name $name
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x0 y0 x1 y1]} {
        error "a1: unread patch of $net_name: $line"
    }
    dict lappend patches $net_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}
close $stream
file delete $patch_def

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

# Every other routed net is held. The router would otherwise rip up and route
# the whole block again (23.7 GB and a fifth of its first pass in 19 minutes
# at 4 threads on this layout), so each such net's wire is detached and its
# shapes, patches too, are drawn as special wiring, which the router leaves
# alone; the wires go back after routing.
proc a1_hold {net patches} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    foreach patch $patches {
        lassign $patch layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "a1: patch of [$net getName] on unknown layer $layer"
        }
        odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 NONE
    }

    # the router checks every guide against its net's pins, so the guides go too
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    return [list $wire $guides]
}

proc a1_release {net held} {
    set tech [ord::get_db_tech]
    lassign $held wire guides
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
        set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
        set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $term
    }
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set net_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
    dict set held $name [a1_hold $net $net_patches]
}
puts "a1: [dict size $held] nets held, [dict size $patches] of them with patches"

# A0's stored pin access points go: the router finds them again for the
# nets it routes, and writing them back over the held nets' stored ones
# crashed it (dbITerm::setAccessPoint).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}

# Detailed routing. It can stop with DRT-1231 on a pin without an access
# point, on a net that was not touched; that net loses its wire too and the
# router runs again.
# New VIA12s must land inside their M1 pins, to leave M1 as it is.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
    if {$message ne "DRT-1231" || $attempt == 4} {
        error "a1: detailed routing stopped: $message"
    }
    set stream [open $route_log]
    set lines [split [read $stream] \n]
    close $stream
    set count 0
    foreach line $lines {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^ ()]+/[^ ()]+} $line] {
            set iterm [$block findITerm [string trimright $word .,]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set name [$net getName]
            if {[dict exists $held $name]} {
                a1_release $net [dict get $held $name]
                dict unset held $name
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    if {!$count} {
        error "a1: DRT-1231 named no routed net"
    }
    puts "a1: DRT-1231, $count more nets lose their wires"
}

dict for {name entry} $held {
    a1_release [$block findNet $name] $entry
}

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
