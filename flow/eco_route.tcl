# Routing of an ECO's changed nets on a routed database, every other net held
# as it is (post_route_eco.tcl)
#
# The router rips up and routes the whole block again when it is started on a
# routed database, which takes as long as the first routing. So every routed
# net that the ECO did not touch is held: its wire is detached and its shapes,
# the router's patches too, are drawn as special wiring, which the router
# leaves alone. The wires go back after routing.

namespace eval eco_route {
    variable held {}
    variable patches {}
}

# The router's patches (RECT) of every net, from a DEF of the block: the wire
# path iterator does not give them.
proc eco_route::read_patches {def_file} {
    variable patches
    set block [ord::get_db_block]
    write_def $def_file
    set patches {}
    set stream [open $def_file]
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
            error "eco_route: unread patch of $net_name: $line"
        }
        dict lappend patches $net_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    close $stream
    file delete $def_file
}

proc eco_route::hold {net} {
    variable patches
    variable held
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
    set name [$net getName]
    if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
            lassign $patch layer x0 y0 x1 y1
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL"} {
                error "eco_route: patch of $name on unknown layer $layer"
            }
            odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 NONE
        }
    }

    # the router checks every guide against its net's pins, so the guides go
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $name $wire
}

proc eco_route::release {name} {
    variable held
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $held $name] attach $net
    dict unset held $name
}

# Nets to route again: released if held, without wire and guides, then
# global routing of every net that is not held, which gives them new guides.
# Incremental global routing leaves a net whose wire alone was destroyed.
# Global routing places pins where the router's pin access puts them, so
# that runs first; without it the guides missed pins (DRT-0218).
proc eco_route::reroute {names} {
    variable held
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: $name is not in the design"
        }
        if {[dict exists $held $name]} {
            release $name
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt
    clear_access
}

# Every routed signal net is held; the ones without a wire are the ECO's.
proc eco_route::hold_routed {} {
    variable held
    set block [ord::get_db_block]
    set held {}
    set open 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr open
            }
            continue
        }
        hold $net
    }
    puts "eco_route: [dict size $held] nets held, $open to route"

    clear_access
}

# Stored pin access points go: the router finds them again for the nets it
# routes, and writing them back over the held nets' stored ones crashed it
# (dbITerm::setAccessPoint).
proc eco_route::clear_access {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
                        $mpin clearPinAccess $index
                    }
                }
            }
        }
    }
}

proc eco_route::release_all {} {
    variable held
    foreach name [dict keys $held] {
        release $name
    }
}

# Detailed routing. It can stop with DRT-1231 on a pin without an access
# point, on a net that was not touched: that net is released, loses its wire
# and the router runs again.
proc eco_route::route {stem route_args} {
    variable held
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set route_log $::env(LOG_DIR)/${stem}_route_$attempt.log
        if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
        if {$message ne "DRT-1231" || $attempt == 4} {
            error "eco_route: detailed routing stopped: $message"
        }
        set stream [open $route_log]
        set lines [split [read $stream] \n]
        close $stream
        set names {}
        foreach line $lines {
            if {![string match *DRT-1231* $line]} continue
            foreach word [regexp -all -inline {[^ ()]+/[^ ()]+} $line] {
                set iterm [$block findITerm [string trimright $word .,]]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                set name [[$iterm getNet] getName]
                if {$name ni $names} {
                    lappend names $name
                }
            }
        }
        if {![llength $names]} {
            error "eco_route: DRT-1231 named no net"
        }
        reroute $names
        set count [llength $names]
        puts "eco_route: DRT-1231, $count more nets lose their wires"
    }
}

# Nets that the router's report names, from its markers. The report writes
# names as the database has them, a bus bit as cross_read_data\[26\], so
# the line is split at spaces and not read as a Tcl list, which would drop
# the backslashes (run F4's post-route stage stopped on that name).
proc eco_route::marker_nets {report} {
    set names {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $stream
    return $names
}

# The routing, then up to two more rounds while markers are left. A held
# net that a marker names cannot move, so it is released and routed again
# with the others that the marker names. The rounds before the last stop
# after 8 passes: on the post-route stage's first run, 5 to 11 M2 shorts
# against held wires stayed from the fourth pass to the 26th.
proc eco_route::route_clean {stem route_args} {
    variable held
    set block [ord::get_db_block]
    set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
    route $stem [concat $route_args -droute_end_iter 8]
    for {set round 1} {$round <= 2} {incr round} {
        set names [marker_nets $report]
        if {![llength $names]} break
        set released [llength [lmap name $names {expr {[dict exists $held $name] ? $name : [continue]}}]]
        reroute $names
        puts "eco_route: round $round, markers on [llength $names] nets, $released of them released"
        route ${stem}_$round [expr {$round < 2 ? [concat $route_args -droute_end_iter 8] : $route_args}]
    }
    set names [marker_nets $report]
    if {[llength $names]} {
        puts "eco_route: markers left on [llength $names] nets: [join $names { }]"
    }
}
