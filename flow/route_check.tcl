# Rule check and repair of the post-route stage's routing (make flow-eco-check,
# 5_4_eco.odb to 5_5_route_check.odb)
#
# The post-route stage routes its changed nets with every other net held as
# special wiring (eco_route.tcl). The router met no violation there, but on
# run R3s2 the router's own rule check of the whole final database, with
# every net an ordinary routed net again, found 11 M2 and M3 corner spacings,
# each between a net that the stage had routed and one that it had held: the
# router does not judge corner spacing against special wiring. This stage
# runs that rule check (check_drc) on the stage's result, takes the markers
# that name a net the stage routed, routes the nets they name again (the
# held neighbour too when one net alone did not clear it, see below) with
# every other net held, and checks again, for up to twelve rounds (run F3b
# needed three, run F4 four).
#
# Markers between two nets that the stage never routed are reported and
# left alone: they are the router's own result on R3, whose whole sign-off
# rule check passed.
#
# On run F4 the rounds did not converge (23, 16, 14, 17 and 10 markers on the
# routed nets in rounds 0 to 4), for two causes read in its reports:
# - one metal spacing and end-of-line marker on M3 at (8.0, 84.8) um named
#   one net alone (port_fine_0_2_111525, at a flop's clock pin) and came
#   back at the same box after each of the five routings of that net. The
#   router gives that pin the same access each time, as it does for the
#   single-net markers of its own result (143 more metal spacing markers
#   in round 0, on nets the stage never routed). A marker that comes back
#   unchanged after every net it names was routed again is therefore
#   reported as the router's own and not routed again.
# - each round's routed nets met other held nets corner to corner again, at
#   other places (M2 and M3 corner spacing), since the router does not judge
#   corner spacing against special wiring; without the marker above, 19,
#   12, 10, 13 and 6 in rounds 0 to 4. A non-default rule of twice the
#   spacing on M2 and M3 for the nets routed again, which the router does
#   judge against special wiring, was tried: it left 70 violations at pins
#   that the router could not clear through eight passes, while its memory
#   grew to 26.7 GB, and the run was stopped. The round limit is raised from
#   five to eight instead.
#
# With that rule, run F4's check still alternated (23, 12, 14, 13, 10, 6, 8,
# 9 and 5 markers in rounds 0 to 8) and left three M3 corner spacings that
# sign-off found. Read in its DEF, two of them were end patches that the
# router drew above a VIA34 on a net it had routed again, against the other
# net's held via: routing both nets of a pair again sends two nets out
# among held wiring, each able to meet a third. Two trials on F4's final
# database gave the present rule:
# - a new marker sends only the net of the pair whose pins span the
#   narrowest width to be routed again (F4's 5 markers went to 2 in one
#   round, one of them new);
# - a marker that comes back after one of its nets was routed again sends
#   every net it names, in the same round, so that the router sees them as
#   ordinary nets to each other and judges their corner spacing. Routing
#   the other net alone was tried: the pair net6742 and _1161_ at (129.76,
#   114.24) um came back unchanged with either net routed again;
# - a marker that comes back unchanged after every net it names was routed
#   again is left for the rest of the check (before, it was counted again the
#   round after, and its nets sent again);
# - each marker's spot, grown by its layer's wire width, is a routing
#   obstruction while the nets are routed again, in its round and each one
#   after (route_check_keepout below). With the two rules above alone, the
#   routed nets met held ones again at other places in the crowded bitplane
#   counter (23, 14, 6, 6 and 8 markers in rounds 0 to 4 from F4's
#   post-route database);
# - a new marker sends, of the nets whose pins its keep-out leaves clear,
#   the one whose pins span the narrowest width, so that its keep-out is
#   made. Choosing the narrowest net alone, the keep-out was left out over
#   that net's pin for up to six markers a round, and the rounds went 23,
#   9, 3, 3, 7, 6, 4, 2 and 2 with one M2 corner spacing left for
#   sign-off; with this choice none was left out and F4's rounds went 23,
#   7, 3, 3 and 0 in 42 minutes. The round limit is twelve.
#
# Revision A1 routes its touched nets the same way (eco/a1_route.tcl) and
# uses this script as a check only: ROUTE_CHECK_BEFORE, ROUTE_CHECK_IN and
# ROUTE_CHECK_STEM name A0's final database, A1's and the reports, and
# ROUTE_CHECK_NETS the file that gets the nets of the markers that name a net
# A1 routed (empty if none). A1 then routes again from A0's database with
# those nets added to its touched nets (eco/a1_flow.mk), so that M1 stays.

source $::env(SCRIPTS_DIR)/util.tcl

# child session: the DEF of a database, for the comparison of nets below
if {[info exists ::env(ROUTE_CHECK_DEF_DB)]} {
    read_db $::env(ROUTE_CHECK_DEF_DB)
    write_def $::env(ROUTE_CHECK_DEF)
    exit
}

# child session: the rule check of a written database in strips (below);
# the checker in the session that routed saw the held nets as special
# wiring still and found nothing at all on R3s2's second round
if {[info exists ::env(ROUTE_CHECK_STRIPS_DB)]} {
    read_db $::env(ROUTE_CHECK_STRIPS_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach {strip x0 x1} $::env(ROUTE_CHECK_STRIPS) {
        set report $::env(REPORTS_DIR)/$::env(ROUTE_CHECK_STEM)_$::env(ROUTE_CHECK_ROUND)_$strip.rpt
        drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $report \
            -marker_name route_check_$strip
        if {![file exists $report]} {
            error "route_check: check_drc wrote no report for strip $strip"
        }
        puts "route_check: strip $strip checked"
    }
    exit
}

# Each net's text in a DEF's NETS section, by name
proc route_check_nets {def_file} {
    set nets [dict create]
    set stream [open $def_file]
    while {[gets $stream line] >= 0} {
        if {[string match "NETS *" $line]} break
    }
    set name ""
    set text {}
    while {[gets $stream line] >= 0} {
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} {
                dict set nets $name [join $text \n]
            }
            set name $next
            set text {}
        }
        lappend text $line
    }
    if {$name ne ""} {
        dict set nets $name [join $text \n]
    }
    close $stream
    if {![dict size $nets]} {
        error "route_check: no nets read from $def_file"
    }
    return $nets
}

# Markers of a check_drc report: type, layer, box and the nets named
proc route_check_markers {report} {
    set markers {}
    set stream [open $report]
    set type ""
    set sources {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> words]} {
            set sources {}
            # words, not a Tcl list: a name's escaped brackets keep their backslashes
            foreach word [regexp -all -inline {\S+} $words] {
                if {[regexp {^net:(.+)$} $word -> name]} {
                    lappend sources $name
                }
            }
        } elseif {[regexp {^\s*bbox = (.*) on Layer (\S+)} $line -> box layer]} {
            lappend markers [list $type $layer $box $sources]
        } elseif {[string trim $line] ne ""} {
            error "route_check: unread line in $report: $line"
        }
    }
    close $stream
    return $markers
}

# The rule check in strips 30 um wide that overlap by 1 um, each marker
# once, each strip in a session of its own on a written copy of the
# database: over the whole die at once check_drc took over 31 GB (killed),
# a strip 30 um wide took 32 s and 5.8 GB at 8 threads, and four strips one
# after another in one session had grown to 17.3 GB at 4 threads (A1 on
# run F3b's A0). After the first round only the strips
# that the rerouted nets' pins, 5 um around, reach (spans: x ranges in
# database units) are checked again.
proc route_check_strips {round spans} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [expr {30 * [$block getDbUnitsPerMicron]}]
    set overlap [$block getDbUnitsPerMicron]
    set strips {}
    set strip -1
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
        incr strip
        set x0 [expr {max([$die xMin], $x - $overlap)}]
        set x1 [expr {min([$die xMax], $x + $width + $overlap)}]
        if {$round > 0 && ![llength [lmap span $spans {
                expr {[lindex $span 1] >= $x0 && [lindex $span 0] <= $x1 ? 1 : [continue]}}]]} {
            continue
        }
        file delete -force $::env(REPORTS_DIR)/${::stem}_${round}_$strip.rpt
        lappend strips $strip $x0 $x1
    }
    set db $::env(RESULTS_DIR)/${::stem}_round.odb
    write_db $db
    foreach {strip x0 x1} $strips {
        set log $::env(LOG_DIR)/${::stem}_strips_${round}_$strip.log
        if {[catch {exec env ROUTE_CHECK_STRIPS_DB=$db ROUTE_CHECK_STRIPS=[list $strip $x0 $x1] \
                ROUTE_CHECK_ROUND=$round ROUTE_CHECK_STEM=$::stem \
                $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] < /dev/null >& $log} message]} {
            error "route_check: the rule check of strip $strip in round $round failed, see $log"
        }
    }
    file delete $db
    set markers {}
    set seen [dict create]
    foreach {strip x0 x1} $strips {
        set report $::env(REPORTS_DIR)/${::stem}_${round}_$strip.rpt
        if {![file exists $report]} {
            error "route_check: no report of strip $strip in round $round"
        }
        foreach marker [route_check_markers $report] {
            if {![dict exists $seen $marker]} {
                dict set seen $marker 1
                lappend markers $marker
            }
        }
    }
    puts "route_check: round $round, [expr {[llength $strips] / 3}] strips checked"
    return $markers
}

# x range of a net's pins, 5 um around
proc route_check_span {net} {
    set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    if {![llength $xs]} {
        error "route_check: [$net getName] has no pins"
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
}

set results $::env(RESULTS_DIR)
set stem [expr {[info exists ::env(ROUTE_CHECK_STEM)] ? $::env(ROUTE_CHECK_STEM) : "5_5_route_check"}]
set before_db [expr {[info exists ::env(ROUTE_CHECK_BEFORE)] ? $::env(ROUTE_CHECK_BEFORE) : "$results/5_3_fillcell.odb"}]
set in_db [expr {[info exists ::env(ROUTE_CHECK_IN)] ? $::env(ROUTE_CHECK_IN) : "$results/5_4_eco.odb"}]
set before_def $results/${stem}_before.def
set after_def $results/${stem}_after.def
set log $::env(LOG_DIR)/${stem}_def.log
file delete -force $before_def
if {[catch {exec env ROUTE_CHECK_DEF_DB=$before_db ROUTE_CHECK_DEF=$before_def \
        $::env(OPENROAD_EXE) -exit -no_init -threads 1 [info script] < /dev/null >& $log} message] || ![file exists $before_def]} {
    error "route_check: the DEF of $before_db was not written, see $log"
}

read_db $in_db
set block [ord::get_db_block]
write_def $after_def

# Nets the stage routed: new, or with another text (pins or wires) than in
# the router's result
set before [route_check_nets $before_def]
set after [route_check_nets $after_def]
set routed [dict create]
dict for {name text} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $text} {
        dict set routed $name 1
    }
}
unset before after
file delete $before_def $after_def
puts "route_check: [dict size $routed] nets routed since [file tail $before_db]"

source [file join [file dirname [info script]] eco_route.tcl]

# eco_route.tcl reads the router's marker sources as a Tcl list, which takes
# the backslashes from escaped brackets (g_plane\[1\] becomes g_plane[1]),
# and such a net is then not found. Here the sources are read as words. The
# post-route stage keeps its own reading, since a change to eco_route.tcl
# runs that stage again; there a bracketed name stops the stage with an
# error, and none has come up on R3s2 or in the third full pass.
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
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $results/maze.log -verbose 1]

# A marker's spot, grown by its layer's wire width, as a routing
# obstruction (a keep-out) while the nets are routed again, so that the
# routed net keeps clear of the held neighbour there: the router judges
# spacing to an obstruction, not corner spacing to special wiring. Revision
# A1 routes its nets so (eco/a1_route.tcl), and there one attempt with its
# rule check's seven corner spacings as keep-outs left none.
proc route_check_keepout {layer box} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
        error "route_check: marker on unknown layer $layer"
    }
    if {![regexp {^\((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\)$} $box -> x0 y0 x1 y1]} {
        error "route_check: unread marker box $box"
    }
    set unit [$block getDbUnitsPerMicron]
    set grow [$tech_layer getWidth]
    return [list $layer [expr {round($x0 * $unit) - $grow}] [expr {round($y0 * $unit) - $grow}] \
        [expr {round($x1 * $unit) + $grow}] [expr {round($y1 * $unit) + $grow}]]
}

# Pins of nets, as {layers x0 y0 x1 y1}: a cell pin for M1, V1 and M2
# (its access reaches M2), a port's shape on its own layer
proc route_check_pins {names} {
    set block [ord::get_db_block]
    set pins {}
    foreach name $names {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list {M1 V1 M2} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $pins
}

proc route_check_over_pin {keepout pins} {
    lassign $keepout layer kx0 ky0 kx1 ky1
    foreach pin $pins {
        lassign $pin layers px0 py0 px1 py1
        if {$layer in $layers && $px0 < $kx1 && $px1 > $kx0 && $py0 < $ky1 && $py1 > $ky0} {
            return 1
        }
    }
    return 0
}

# Keep-outs for a round: each one so far, but one on M1, V1 or M2 over a
# pin of a net routed in the round, or over a port's shape on its layer, is
# left out, since the pin must stay reachable.
proc route_check_obstruct {keepouts names} {
    set block [ord::get_db_block]
    set pins [route_check_pins $names]
    set made {}
    set left_out 0
    foreach keepout $keepouts {
        lassign $keepout layer kx0 ky0 kx1 ky1
        if {[route_check_over_pin $keepout $pins]} {
            incr left_out
            continue
        }
        lappend made [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1]
    }
    puts "route_check: [llength $made] keep-outs, $left_out left out over a pin of a net routed again"
    return $made
}

set rounds 12
set spans {}
set previous [dict create]
set left [dict create]
set keepouts {}
set rerouted {}
for {set round 0} {1} {incr round} {
    set markers [route_check_strips $round $spans]
    set names {}
    set own 0
    set kept 0
    set current [dict create]
    foreach marker $markers {
        lassign $marker type layer box sources
        set ours [llength [lmap name $sources {expr {[dict exists $routed $name] ? $name : [continue]}}]]
        if {!$ours} continue
        dict set current $marker 1
        # left earlier, or unchanged after every net it names was routed
        # again last round
        set nets [lmap name $sources {expr {$name in {VDD VSS} ? [continue] : $name}}]
        set others [lmap name $nets {expr {$name in $rerouted ? [continue] : $name}}]
        if {[dict exists $left $marker] ||
                ([dict exists $previous $marker] && [llength $nets] && ![llength $others])} {
            dict set left $marker 1
            incr kept
            puts "route_check: round $round $type on $layer $box: [join $sources { }] (unchanged after routing again, left)"
            continue
        }
        incr own
        if {[info exists ::env(ROUTE_CHECK_NETS)]} {
            # revision A1: every net named, as on run F3b's A1
            set chosen $nets
            set how "all its nets"
        } elseif {[dict exists $previous $marker]} {
            # back after one of its nets was routed again: all of them now
            set chosen $nets
            set how "all its nets, back after one was routed again"
        } else {
            # new: of the nets whose pins the marker's keep-out leaves
            # clear, the one whose pins span the narrowest width; if it
            # covers a pin of each, the narrowest net
            set widths {}
            foreach name $nets {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "route_check: $name is not in the design"
                }
                set span [route_check_span $net]
                lappend widths [list $name [expr {[lindex $span 1] - [lindex $span 0]}]]
            }
            set widths [lsort -integer -index 1 $widths]
            set keepout [route_check_keepout $layer $box]
            set chosen [list [lindex $widths 0 0]]
            set how "the narrowest net, the keep-out over a pin of each"
            foreach entry $widths {
                if {![route_check_over_pin $keepout [route_check_pins [list [lindex $entry 0]]]]} {
                    set chosen [list [lindex $entry 0]]
                    set how "the narrowest net whose pins the keep-out leaves clear"
                    break
                }
            }
        }
        puts "route_check: round $round $type on $layer $box: [join $sources { }] (routing $how: [join $chosen { }])"
        set keepout [route_check_keepout $layer $box]
        if {$keepout ni $keepouts} {
            lappend keepouts $keepout
        }
        foreach name $chosen {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    puts "route_check: round $round, [llength $markers] markers, $own on the routed nets, $kept more left unchanged"
    set previous $current
    if {[info exists ::env(ROUTE_CHECK_NETS)]} {
        set stream [open $::env(ROUTE_CHECK_NETS) w]
        foreach name $names {
            puts $stream $name
        }
        close $stream
        puts "route_check: [llength $names] nets of those markers listed in $::env(ROUTE_CHECK_NETS)"
        exit
    }
    if {!$own} break
    if {$round == $rounds} {
        puts "route_check: $own markers on the routed nets are left after $rounds rounds"
        break
    }

    # the named nets lose their wires and are routed again, every other
    # routed net held
    set spans {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_check: $name is not in the design"
        }
        lappend spans [route_check_span $net]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        dict set routed $name 1
    }
    set rerouted $names
    puts "route_check: round $round, [llength $names] nets to route again"
    eco_route::read_patches $results/${stem}_held.def
    eco_route::hold_routed
    set obstructions [route_check_obstruct $keepouts $names]
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}_$round.rpt
    eco_route::clear_access
    eco_route::route_clean ${stem}_$round $route_args
    eco_route::release_all
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    if {![design_is_routed]} {
        error "route_check: nets left unrouted in round $round"
    }
}

write_db $results/$stem.odb
