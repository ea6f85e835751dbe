# Slack, worst paths, utilization and Vt mix of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] floorplan_plan.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/place_timing.txt w]

proc both {handle text} {
    puts $text
    puts $handle $text
}

proc worst {delay scene {clock ""}} {
    set args [list -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {$clock ne ""} {
        lappend args -to [get_clocks $clock]
    }
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# slack at each corner, ideal clocks, with uncertainty and derates
both $out "setup WNS slow [worst max slow] ps, fast [worst max fast] ps"
both $out "hold WNS slow [worst min slow] ps, fast [worst min fast] ps"
foreach clock {core_clk fab_clk} {
    both $out "  to $clock: setup slow [worst max slow $clock] ps, hold fast [worst min fast $clock] ps"
}
both $out [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# ten worst setup paths of each clock at the slow corner, with their depth
foreach clock {core_clk fab_clk} {
    both $out "\nworst setup paths to $clock (slow corner)"
    both $out [format "%8s %6s  %-60s %s" slack levels startpoint endpoint]
    set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock \
        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        # from the launching register's clock pin (or the input port) on
        set pins [lreverse [[$path path] pins]]
        set names [lmap pin $pins {get_full_name $pin}]
        set from 0
        for {set i 0} {$i < [llength $pins] - 1} {incr i} {
            set name [lindex $names $i]
            set next [lindex $names [expr {$i + 1}]]
            if {[regexp {^(.*)/(CLK|clk)$} $name -> inst] && [regexp {^(.*)/(QN|rd_out\[\d+\])$} $next -> next_inst]
                && $inst eq $next_inst} {
                set from $i
                break
            }
        }
        set start [lindex $pins $from]
        set levels [expr {[get_property $start is_port] ? 0 : -1}]
        foreach pin [lrange $pins $from end] {
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr levels
            }
        }
        both $out [format "%8.1f %6d  %-60s %s" [sta::time_sta_ui [$path slack]] $levels \
            [get_full_name $start] [get_full_name [$path pin]]]
    }
}

# the worst path in full
foreach clock {core_clk fab_clk} {
    report_checks -path_delay max -path_group $clock -fields {slew cap fanout} -digits 1 \
        > $::env(REPORTS_DIR)/place_worst_path_$clock.txt
}

# cells, utilization over the core left to cells, Vt mix
set cell_count 0
set cell_area 0.0
set slvt 0
set buffers 0
set outlines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend outlines [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
    }
}
set core_box [$block getCoreArea]
set core [lmap v [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
    expr {double($v) / $dbu}
}]
lassign $core x0 y0 x1 y1
set free [expr {($x1 - $x0) * ($y1 - $y0) - [vc1_plan::union_area [vc1_plan::keepout_rects $outlines] $core]}]
both $out [format "\n%d placed cells (%d buffers), %.1f um2, %.2f%% of the core left to cells" \
    $cell_count $buffers $cell_area [expr {100.0 * $cell_area / $free}]]
if {[info exists ::env(SYNTH_CELL_AREA)]} {
    both $out [format "starting utilization %.2f%% (synthesized cells %.1f um2)" \
        [expr {100.0 * $::env(SYNTH_CELL_AREA) / $free}] $::env(SYNTH_CELL_AREA)]
}
both $out [format "SLVT %d of %d cells, %.1f%%" $slvt $cell_count [expr {100.0 * $slvt / $cell_count}]]
close $out

set done [open $::env(REPORTS_DIR)/place_timing.ok w]
close $done
