# Spare cell groups (after global placement, ahead of the scan stitch)

source [file join [file dirname [info script]] floorplan_plan.tcl]
source [file join [file dirname [info script]] scan_util.tcl]

namespace eval vc1_spares {
    variable reach 20.0
    variable target_share 0.025
    # one set of gates; a group holds several sets, four scan flops and ties
    variable gate_set {NAND2x2 NOR2x2 INVx4 AOI22x1 OAI22x1 AO22x2}
    variable flops_per_group 4
    variable vt L

    proc block {} {
        return [ord::get_db_block]
    }

    proc microns {value} {
        return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
    }

    proc dbu {value} {
        return [expr {round($value * [[block] getDbUnitsPerMicron])}]
    }

    proc master {name} {
        variable vt
        set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$vt"]
        if {$master eq "NULL"} {
            error "spares: no master ${name}_ASAP7_75t_$vt"
        }
        return $master
    }

    proc core {} {
        set box [[block] getCoreArea]
        return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    variable sram_cache {}

    # placed SRAMs as {master x0 y0 x1 y1 orient}
    proc srams {} {
        variable sram_cache
        if {[llength $sram_cache]} {
            return $sram_cache
        }
        set found {}
        foreach inst [[block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend found [list [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
        }
        set sram_cache $found
        return $found
    }

    variable keepout_cache {}

    proc keepouts {} {
        variable keepout_cache
        if {[llength $keepout_cache]} {
            return $keepout_cache
        }
        set rects {}
        foreach sram [srams] {
            lappend rects [lrange $sram 1 4]
        }
        set keepout_cache [vc1_plan::keepout_rects $rects]
        return $keepout_cache
    }

    proc inside {x y rect} {
        lassign $rect x0 y0 x1 y1
        return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
    }

    proc is_free {x y} {
        lassign [core] cx0 cy0 cx1 cy1
        if {$x < $cx0 + 1 || $x > $cx1 - 1 || $y < $cy0 + 1 || $y > $cy1 - 1} {
            return 0
        }
        foreach rect [keepouts] {
            if {[inside $x $y $rect]} {
                return 0
            }
        }
        return 1
    }

    # nearest free point to x y, stepping out of any SRAM or halo
    proc free_site {x y} {
        if {[is_free $x $y]} {
            return [list $x $y]
        }
        set best {}
        for {set radius 1.0} {$radius < 80.0 && ![llength $best]} {set radius [expr {$radius + 1.0}]} {
            for {set step 0} {$step < 32} {incr step} {
                set angle [expr {$step * 3.14159265 / 16}]
                set px [expr {$x + $radius * cos($angle)}]
                set py [expr {$y + $radius * sin($angle)}]
                if {[is_free $px $py]} {
                    set best [list $px $py]
                    break
                }
            }
        }
        if {![llength $best]} {
            error "spares: no free site near $x $y"
        }
        return $best
    }

    # Sites by rule: the SRAM channels, the coefficient SRAM pin edges,
    # beside the FIFO SRAM and among the fab_clk flops; each as
    # {x y domain kind}.
    proc sites {} {
        lassign [core] cx0 cy0 cx1 cy1
        set halo $vc1_plan::halo
        set found {}

        # gaps beside the plane SRAMs' pin edges, from west to east
        set planes {}
        set others {}
        foreach sram [srams] {
            if {[lindex $sram 0] eq $vc1_plan::plane_master} {
                lappend planes $sram
            } else {
                lappend others $sram
            }
        }
        set planes [lsort -real -index 1 $planes]
        set band_y [expr {([lindex $planes 0 2] + [lindex $planes 0 4]) / 2.0}]
        set west_edge $cx0
        foreach sram $others {
            lassign $sram name x0 y0 x1 y1
            if {$x1 <= [lindex $planes 0 1] && $y1 > $band_y && $x1 > $west_edge} {
                set west_edge $x1
            }
        }
        set east_edge $cx1
        foreach sram $others {
            lassign $sram name x0 y0 x1 y1
            if {$x0 >= [lindex $planes end 3] && $x0 < $east_edge} {
                set east_edge $x0
            }
        }
        set previous $west_edge
        foreach sram $planes {
            lassign $sram name x0 y0 x1 y1
            if {$x0 - $previous > 2 * $halo} {
                lappend found [list [expr {($previous + $x0) / 2.0}] $band_y core_clk channel]
            }
            set previous $x1
        }
        if {$east_edge - $previous > 2 * $halo} {
            lappend found [list [expr {($previous + $east_edge) / 2.0}] $band_y core_clk channel]
        }

        # coefficient SRAM pin edges (east, mirrored) and the FIFO SRAM's west side
        foreach sram $others {
            lassign $sram name x0 y0 x1 y1 orient
            set y_mid [expr {($y0 + $y1) / 2.0}]
            if {$name eq $vc1_plan::coef_master} {
                lappend found [list [expr {$x1 + $halo + 2.0}] $y_mid core_clk pin_edge]
            } elseif {$name eq $vc1_plan::fifo_master} {
                lappend found [list [expr {$x0 - $halo - 2.0}] $y_mid core_clk fifo]
            }
        }

        # fab_clk domain: at the centre of its flops
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [vc1_scan::scan_flops] {
            if {[vc1_scan::flop_domain $inst] ne "fab_clk"} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
        if {!$count} {
            error "spares: no fab_clk flops"
        }
        lappend found [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] fab_clk fab]

        # the fab_clk, FIFO and pin-edge sites go first; a channel site within
        # 6 um of one of them merges into it
        set placed {}
        foreach site [lreverse $found] {
            lassign $site x y domain kind
            lassign [free_site $x $y] x y
            if {[nearest $x $y $placed] > 6.0} {
                lappend placed [list $x $y $domain $kind]
            }
        }
        return $placed
    }

    proc nearest {x y sites} {
        set distance 1e9
        foreach site $sites {
            set distance [expr {min($distance, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
        }
        return $distance
    }

    # core points outside the SRAMs, every sample microns
    proc free_points {sample} {
        lassign [core] cx0 cy0 cx1 cy1
        set outlines {}
        foreach sram [srams] {
            lappend outlines [lrange $sram 1 4]
        }
        set points {}
        for {set x [expr {$cx0 + $sample / 2}]} {$x < $cx1} {set x [expr {$x + $sample}]} {
            for {set y [expr {$cy0 + $sample / 2}]} {$y < $cy1} {set y [expr {$y + $sample}]} {
                set blocked 0
                foreach rect $outlines {
                    if {[inside $x $y $rect]} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    lappend points [list $x $y]
                }
            }
        }
        return $points
    }

    # hexagonal lattice of pitch radius, shifted by fractions of a cell;
    # sites in an SRAM or halo step out, and sites near a rule site go
    proc lattice {radius fx fy rule_sites} {
        lassign [core] cx0 cy0 cx1 cy1
        set dx [expr {$radius * sqrt(3.0)}]
        set dy [expr {1.5 * $radius}]
        set sites {}
        set row 0
        for {set y [expr {$cy0 + $fy * $dy}]} {$y < $cy1 + $dy / 2} {set y [expr {$y + $dy}]} {
            set start [expr {$cx0 + ($row % 2 ? $dx / 2 : 0) + $fx * $dx - $dx}]
            for {set x $start} {$x < $cx1 + $dx / 2} {set x [expr {$x + $dx}]} {
                if {$x <= $cx0 - $dx / 2} continue
                set px [expr {min(max($x, $cx0 + 1.0), $cx1 - 1.0)}]
                set py [expr {min(max($y, $cy0 + 1.0), $cy1 - 1.0)}]
                lassign [free_site $px $py] px py
                if {[nearest $px $py $rule_sites] > 8.0} {
                    lappend sites [list $px $py core_clk grid]
                }
            }
            incr row
        }
        return $sites
    }

    # whether every point lies within reach of a site (sites bucketed by
    # the reach, so each point looks at the nine buckets around it)
    proc covers_all {points sites} {
        variable reach
        set buckets {}
        foreach site $sites {
            lassign $site x y
            dict lappend buckets [expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}] [list $x $y]
        }
        foreach point $points {
            lassign $point x y
            set bx [expr {int(floor($x / $reach))}]
            set by [expr {int(floor($y / $reach))}]
            set found 0
            foreach i {-1 0 1} {
                foreach j {-1 0 1} {
                    set key [expr {$bx + $i}],[expr {$by + $j}]
                    if {![dict exists $buckets $key]} continue
                    foreach site [dict get $buckets $key] {
                        if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $reach} {
                            set found 1
                            break
                        }
                    }
                    if {$found} break
                }
                if {$found} break
            }
            if {!$found} {
                return 0
            }
        }
        return 1
    }

    # The rule's sites, then the hexagonal lattice (pitch and shift tried
    # in turn) that covers every point with the fewest sites
    proc choose {rule_sites} {
        set points [free_points 1.0]
        set best {}
        foreach radius {19.0 19.5 20.0} {
            foreach fx {0.0 0.25 0.5 0.75} {
                foreach fy {0.0 0.25 0.5 0.75} {
                    set sites [concat $rule_sites [lattice $radius $fx $fy $rule_sites]]
                    if {[llength $best] && [llength $sites] >= [llength $best]} continue
                    if {[covers_all $points $sites]} {
                        set best $sites
                    }
                }
            }
        }
        if {![llength $best]} {
            set best [concat $rule_sites [lattice 19.0 0.0 0.0 $rule_sites]]
        }
        return $best
    }

    # largest distance from a core point outside the SRAMs to its nearest
    # group, and that point
    proc worst_point {centres} {
        lassign [core] cx0 cy0 cx1 cy1
        set outlines {}
        foreach sram [srams] {
            lappend outlines [lrange $sram 1 4]
        }
        set worst {0.0 0 0}
        for {set x [expr {$cx0 + 0.5}]} {$x < $cx1} {set x [expr {$x + 1.0}]} {
            for {set y [expr {$cy0 + 0.5}]} {$y < $cy1} {set y [expr {$y + 1.0}]} {
                set blocked 0
                foreach rect $outlines {
                    if {[inside $x $y $rect]} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                set nearest 1e9
                foreach centre $centres {
                    lassign $centre gx gy
                    set d [expr {hypot($x - $gx, $y - $gy)}]
                    if {$d < $nearest} {
                        set nearest $d
                    }
                }
                if {$nearest > [lindex $worst 0]} {
                    set worst [list $nearest $x $y]
                }
            }
        }
        return $worst
    }

    proc cell_area {} {
        set area 0.0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        return $area
    }

    proc make_inst {master name x y} {
        set inst [odb::dbInst_create [block] $master $name]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        return $inst
    }

    # one group at x y: ties, gate sets with every input tied low, and scan
    # flops with D tied low on the domain's root clock
    proc build_group {index x y domain sets} {
        variable gate_set
        variable flops_per_group
        lassign [core] cx0 cy0
        set row [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
        set cells {}
        lappend cells [list TIELOx1 tie_low]
        lappend cells [list TIEHIx1 tie_high]
        for {set set_index 0} {$set_index < $sets} {incr set_index} {
            foreach gate $gate_set {
                lappend cells [list $gate "[string tolower [regsub {x[0-9]+$} $gate {}]]_$set_index"]
            }
        }
        for {set flop 0} {$flop < $flops_per_group} {incr flop} {
            lappend cells [list SDFHx1 "flop_$flop"]
        }

        set left [expr {$x - 2.5}]
        set cursor $left
        set line [expr {$cy0 + round(($y - $cy0) / $row) * $row}]
        set tie_net [odb::dbNet_create [block] "spare_group${index}_low"]
        set clock [vc1_scan::domain_root $domain]
        set made {}
        foreach cell $cells {
            lassign $cell type label
            set master [master $type]
            set width [microns [$master getWidth]]
            if {$cursor + $width > $left + 5.0} {
                set cursor $left
                set line [expr {$line + $row}]
            }
            set inst [make_inst $master "spare_group${index}_$label" $cursor $line]
            set cursor [expr {$cursor + $width}]
            lappend made $inst
            if {$type eq "TIELOx1"} {
                [$inst findITerm L] connect $tie_net
                continue
            }
            if {$type eq "TIEHIx1"} {
                continue
            }
            if {$type eq "SDFHx1"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        return $made
    }

    proc run {} {
        variable reach
        variable target_share
        variable gate_set
        variable flops_per_group
        set placed_sites [choose [sites]]

        # fill any hole the rule left
        while 1 {
            lassign [worst_point $placed_sites] distance x y
            if {$distance <= $reach} break
            lassign [free_site $x $y] x y
            lappend placed_sites [list $x $y core_clk hole]
        }

        # gate sets per group for the target share of cell area
        set area [cell_area]
        set fixed_area 0.0
        foreach type [list TIELOx1 TIEHIx1] {
            set m [master $type]
            set fixed_area [expr {$fixed_area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
        }
        set m [master SDFHx1]
        set fixed_area [expr {$fixed_area + $flops_per_group * [microns [$m getWidth]] * [microns [$m getHeight]]}]
        set set_area 0.0
        foreach gate $gate_set {
            set m [master $gate]
            set set_area [expr {$set_area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
        }
        set group_count [llength $placed_sites]
        set per_group [expr {$target_share * $area / $group_count}]
        set sets [expr {max(1, min(6, round(($per_group - $fixed_area) / $set_area)))}]

        set index 0
        set spare_area 0.0
        set keep {}
        foreach site $placed_sites {
            lassign $site x y domain kind
            foreach inst [build_group $index $x $y $domain $sets] {
                if {![vc1_scan::is_scan_flop $inst]} {
                    lappend keep $inst
                }
                set m [$inst getMaster]
                set spare_area [expr {$spare_area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
            }
            puts [format "spares: group %2d %-8s %-9s at %7.2f %7.2f" $index $kind $domain $x $y]
            incr index
        }
        source [file join [file dirname [info script]] supply.tcl]
        foreach inst [[block] getInsts] {
            if {![string match spare_group* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    error "spares: [$inst getName] [[$iterm getMTerm] getName] has no supply"
                }
            }
        }

        # Gates and ties stay as they are; the flops stay free for the
        # clock tree builder. The supply rules skip untouchable cells, so
        # this comes last.
        foreach inst $keep {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $net setDoNotTouch 1
                }
            }
        }
        lassign [worst_point $placed_sites] distance
        puts [format "spares: %d groups of %d gate sets, %.1f um2, %.2f%% of %.1f um2 of cells; every point within %.1f um of a group" \
            $group_count $sets $spare_area [expr {100.0 * $spare_area / $area}] $area $distance]
    }
}

vc1_spares::run
