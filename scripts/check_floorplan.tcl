# Floorplan and scan targets of a placed vc1_vlc database and the flow settings

set here [file dirname [file normalize [info script]]]
source [file join $here .. flow floorplan_plan.tcl]
source [file join $here .. flow scan_util.tcl]

set failures {}
set passes {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "check_floorplan: FAIL $text"
}

proc pass {text} {
    puts "check_floorplan: ok   $text"
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}

# A miss that signoff/pending lists under the project's own key is reported
# as open and does not fail the check; any other miss fails it.
set pending_file [file join $here .. signoff pending]
if {![file exists $pending_file]} {
    error "check_floorplan: $pending_file does not exist"
}
set pending_keys {}
set handle [open $pending_file r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
        lappend pending_keys $key
    }
}
close $handle

proc expect_or_pending {condition key text} {
    global pending_keys
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } elseif {$key in $pending_keys} {
        puts "check_floorplan: open $text (signoff/pending: $key)"
    } else {
        fail $text
    }
}

# inputs
foreach name {PLACED_ODB SYNTH_ODB FLOW_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: $name is not set"
    }
    if {![file exists $::env($name)]} {
        error "check_floorplan: $name $::env($name) does not exist"
    }
}
# the synthesized netlist lies beside the synthesized database
set netlist [file join [file dirname $::env(SYNTH_ODB)] 1_2_yosys.v]
if {![file exists $netlist]} {
    error "check_floorplan: synthesized netlist $netlist does not exist"
}
set limits [file join $here .. signoff vc1_vlc.limits.toml]
if {![file exists $limits]} {
    error "check_floorplan: limits file $limits does not exist"
}

# flow settings
set settings {}
set handle [open $::env(FLOW_CONFIG) r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
set handle [open $limits r]
set top_layer ""
set die_limit ""
set figure ""
foreach line [split [read $handle] "\n"] {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
    regexp {^\s*figure\s*=\s*"(\w+)"} $line -> figure
    if {$figure eq "die_area_um2"} {
        regexp {^\s*max\s*=\s*([0-9.]+)} $line -> die_limit
    }
}
close $handle
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![dict exists $settings $key]} {
        error "check_floorplan: $::env(FLOW_CONFIG) sets no $key"
    }
}
if {$top_layer eq ""} {
    error "check_floorplan: $limits gives no routing top_layer"
}
if {$die_limit eq ""} {
    error "check_floorplan: $limits gives no die_area_um2 limit"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_floorplan: $::env(PLACED_ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core cx0 cy0 cx1 cy1
set tolerance 0.05

# synthesized cell area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
    }
}

# placed SRAMs by master
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend srams [[$inst getMaster] getName] [list [$inst getName] [box_um [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
foreach {master count} [list $vc1_plan::coef_master 2 $vc1_plan::fifo_master 1 $vc1_plan::plane_master 8] {
    if {![dict exists $srams $master] || [llength [dict get $srams $master]] != $count} {
        error "check_floorplan: expected $count placed $master"
    }
}
set outlines {}
dict for {master list} $srams {
    foreach entry $list {
        lappend outlines [lindex $entry 1]
    }
}
set halo $vc1_plan::halo

# utilization over the core less SRAMs and halos, and the outline
set blocked [vc1_plan::union_area [vc1_plan::keepout_rects $outlines] $core]
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $blocked}]
set utilization [expr {100.0 * $synth_area / $free}]
expect_or_pending {abs($utilization - 47.0) <= 1.0} starting_utilization [format "starting utilization %.2f%% (synthesized %.1f um2 over %.1f um2)" $utilization $synth_area $free]
lassign $die dx0 dy0 dx1 dy1
set die_area [expr {($dx1 - $dx0) * ($dy1 - $dy0)}]
expect {$die_area <= $die_limit} [format "die %.3f x %.3f um, %.1f um2 (limit %s)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $die_area $die_limit]
set aspect [expr {($cx1 - $cx0) / ($cy1 - $cy0)}]
expect {abs($aspect - 1.25) <= 0.01} [format "core %.2f x %.2f um, %.3f : 1" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $aspect]

# keep-outs: no row and no cell within the halo of an SRAM
set intruders 0
set keepouts [vc1_plan::keepout_rects $outlines]
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach rect $keepouts {
        if {[overlaps $box $rect]} {
            incr intruders
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach rect $keepouts {
        if {[overlaps $box $rect]} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "no rows or cells within the ${halo} um halos ($intruders found)"

# SRAM sites and orientations
set coef [dict get $srams $vc1_plan::coef_master]
set north_coef {}
set south_coef {}
foreach entry $coef {
    lassign $entry name box orient status
    lassign $box x0 y0 x1 y1
    set flush_west [expr {abs($x0 - $cx0) <= $tolerance}]
    if {abs($y1 - $cy1) <= $tolerance} {
        set north_coef $box
        expect {$orient eq "MY" && $flush_west} "coefficient SRAM $name at the north-west corner, MY ($orient)"
    } elseif {abs($y0 - $cy0) <= $tolerance} {
        set south_coef $box
        expect {$orient eq "MY" && $flush_west} "coefficient SRAM $name at the south-west corner, MY ($orient)"
    } else {
        fail "coefficient SRAM $name is at no corner"
    }
    expect {$status in {FIRM LOCKED}} "coefficient SRAM $name is fixed ($status)"
}
lassign [lindex [dict get $srams $vc1_plan::fifo_master] 0] fifo_name fifo_box fifo_orient fifo_status
lassign $fifo_box fx0 fy0 fx1 fy1
expect {$fifo_orient eq "R0" && abs($fx1 - $cx1) <= $tolerance} "FIFO SRAM $fifo_name on the east edge, R0 ($fifo_orient)"
set planes [lsort -real -index {1 0} [dict get $srams $vc1_plan::plane_master]]
set pair_faults 0
for {set i 0} {$i < 8} {incr i} {
    lassign [lindex $planes $i] name box orient
    lassign $box x0 y0 x1 y1
    set want [expr {$i % 2 ? "MY" : "R0"}]
    if {$orient ne $want || abs($y1 - $cy1) > $tolerance} {
        incr pair_faults
        puts "check_floorplan: plane SRAM $name is $orient at [format %.2f $y1], expected $want flush north"
    }
    if {$i % 2} {
        set left_box [lindex $planes [expr {$i - 1}] 1]
        if {abs([lindex $left_box 2] - $x0) > $tolerance} {
            incr pair_faults
            puts "check_floorplan: plane SRAM $name does not abut its pair"
        }
    } elseif {$i > 0} {
        set gap [expr {$x0 - [lindex [lindex $planes [expr {$i - 1}] 1] 2]}]
        if {$gap < 2 * $halo} {
            incr pair_faults
            puts "check_floorplan: plane SRAM channel before $name is [format %.2f $gap] um"
        }
    }
}
expect {$pair_faults == 0} "plane SRAMs in four back-to-back pairs (R0, MY) flush north, pins facing shared channels"

# pin sides
proc pin_side {bterm} {
    global die
    lassign $die dx0 dy0 dx1 dy1
    set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {abs($x0 - $dx0) < 0.01} {return [list west $x $y]}
    if {abs($x1 - $dx1) < 0.01} {return [list east $x $y]}
    if {abs($y0 - $dy0) < 0.01} {return [list south $x $y]}
    if {abs($y1 - $dy1) < 0.01} {return [list north $x $y]}
    return [list none $x $y]
}
set pin_faults 0
set f_top -1e9
set centre [expr {([lindex $die 0] + [lindex $die 2]) / 2}]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        incr pin_faults
        puts "check_floorplan: port $name has no pin"
        continue
    }
    lassign [pin_side $bterm] side x y
    if {[string match q_* $name]} {
        set ok [expr {$side eq "west" && $y > [lindex $south_coef 3] && $y < [lindex $north_coef 1]}]
    } elseif {[string match f_* $name]} {
        set ok [expr {$side eq "east" && $y < $fy0}]
        set f_top [expr {max($f_top, $y)}]
    } else {
        set ok [expr {$side eq "south"}]
        if {$name eq "core_clk"} {
            set ok [expr {$ok && abs($x - $centre) < 0.1 * $width}]
        } elseif {$name eq "fab_clk"} {
            set ok [expr {$ok && $x > $centre}]
        }
    }
    if {!$ok} {
        incr pin_faults
        puts "check_floorplan: port $name is on the $side side at [format {%.2f %.2f} $x $y]"
    }
}
expect {$pin_faults == 0} "ports: q_ west between the coefficient SRAMs, f_ east below the FIFO SRAM, clocks, resets and test on the south with core_clk central and fab_clk east"

# routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
expect {$min_layer eq "M2" && $max_layer eq "M7" && $max_layer eq $top_layer} "signal routing layers $min_layer to $max_layer (limit $top_layer)"
expect {[dict get $settings MACRO_ROWS_HALO_X] == $halo && [dict get $settings MACRO_ROWS_HALO_Y] == $halo} "row halos of $halo um around the SRAMs"

# scan chains
set flops [vc1_scan::scan_flops]
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
expect {$plain == 0} "every flop is a scan flop ($plain plain flops)"

# loads of a net through buffers
proc loads_through_buffers {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
        set next {}
        foreach n $frontier {
            foreach iterm [$n getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } else {
                    lappend found $iterm
                }
            }
            foreach bterm [$n getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found $bterm
                }
            }
        }
        set frontier $next
    }
    return $found
}

set pairs [vc1_scan::sync_pairs $netlist [$block getName]]
set first_stages {}
foreach pair $pairs {
    dict set first_stages [[lindex $pair 0] getName] 1
}
set chained {}
set chain_faults 0
for {set index 0} {$index < $vc1_scan::chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        error "check_floorplan: no port scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next ""
        set reached_port 0
        foreach load [loads_through_buffers $net] {
            if {[string match "*dbBTerm*" $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set reached_port 1
                }
                continue
            }
            if {[[$load getMTerm] getName] eq "SI" && [vc1_scan::is_scan_flop [$load getInst]]} {
                if {$next ne ""} {
                    incr chain_faults
                    puts "check_floorplan: chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                }
                set next [$load getInst]
            }
        }
        if {$reached_port} {
            set ended 1
            break
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} {
            incr chain_faults
            puts "check_floorplan: [$next getName] sits twice in the chains"
            break
        }
        dict set chained [$next getName] $index
        dict set domains [vc1_scan::flop_domain $next] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        incr chain_faults
        puts "check_floorplan: chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $domains] != 1} {
        incr chain_faults
        puts "check_floorplan: chain $index spans the domains [dict keys $domains]"
    }
    if {$last ne "" && [dict exists $first_stages [$last getName]]} {
        incr chain_faults
        puts "check_floorplan: chain $index ends on the synchronizer stage [$last getName]"
    }
    puts [format "check_floorplan:      chain %d: %5d flops on %s" $index $length [dict keys $domains]]
}
set missing [expr {[llength $flops] - [dict size $chained]}]
expect {$chain_faults == 0 && $missing == 0} "$vc1_scan::chain_count scan chains, one domain each, [dict size $chained] of [llength $flops] scan flops chained, none ending on a synchronizer's first stage"

# spare groups: share of cell area and the 20 um distance map
set cell_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^spare_group(\d+)_} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $area}]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend groups $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
set share [expr {100.0 * $spare_area / $cell_area}]
set count [dict size $groups]
expect {$share >= 2.0 && $share <= 3.0 && $count >= 30 && $count <= 40} [format "%d spare groups, %.1f um2, %.2f%% of %.1f um2 of cells" $count $spare_area $share $cell_area]
set centres {}
dict for {group points} $groups {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set worst 0.0
set worst_at {}
for {set x [expr {$cx0 + 0.5}]} {$x < $cx1} {set x [expr {$x + 1.0}]} {
    for {set y [expr {$cy0 + 0.5}]} {$y < $cy1} {set y [expr {$y + 1.0}]} {
        set inside 0
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        set nearest 1e9
        foreach centre $centres {
            set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $x $y]
        }
    }
}
expect {$worst <= 20.0} [format "every core point outside the SRAMs within 20 um of a spare group (worst %.1f um at %s)" $worst $worst_at]

# escape mode 3 bits kept for revision A1
set kept 0
foreach inst [$block getInsts] {
    if {[string match "u_packer/lane_esc3*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr kept
    }
}
expect {$kept >= 2} "escape mode 3 registers at the packer input kept ($kept flops)"

# Vt mix
set slvt_share [expr {100.0 * $slvt / $cells}]
expect {$slvt_share <= 35.0} [format "SLVT %.1f%% of %d cells" $slvt_share $cells]

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
