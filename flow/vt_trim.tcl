# Port register clock arrival by threshold flavour alone, on the routed and
# checked database (make flow-vt, 5_5_route_check.odb to 5_6_vt_trim.odb)
#
# The post-route stage places and resizes port delay cells on the extracted
# wires of the router's result, and then legalizes and routes them again,
# which moves their arrivals by a few ps: on run F4 three groups of core_clk's
# port registers that the stage had swapped to 342 to 344 ps ended at 350.8
# to 352.4 ps, over the 350 ps insertion limit. A swap between the flavours
# of one cell (SLVT, LVT, RVT) keeps its footprint and pins, so it needs no
# legalization and no routing, and moves a stage by a few ps. This step
# swaps the delay cells on the clock paths of port registers that lie
# outside the window until none does, or no swap brings one nearer.
#
# With CORE_CLOCK_RAISE unset or 0 the database passes through unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(RESULTS_DIR)/5_5_route_check.odb
set output $::env(RESULTS_DIR)/5_6_vt_trim.odb
read_db $input
if {![info exists ::env(CORE_CLOCK_RAISE)] || !$::env(CORE_CLOCK_RAISE)} {
    puts "vt_trim: CORE_CLOCK_RAISE is off, the database passes through"
    write_db $output
    exit
}

# Extracted in a session of its own on the input, as the post-route stage
# does (post_route_eco.tcl, for why)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/5_6_vt_trim.spef
set log $::env(LOG_DIR)/5_6_vt_trim_extract.log
file delete -force $spef
if {[catch {exec env ECO_EXTRACT_DB=$input ECO_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads 1 \
        [file join [file dirname [info script]] post_route_eco.tcl] >& $log} message] || ![file exists $spef]} {
    error "vt_trim: extraction of $input failed, see $log"
}
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# The window of scripts/check_clocks.tcl (335 to 350 ps at SS), with 0.5 ps
# kept under its top. With both corners loaded a pin's late arrival is the
# SS one; no clock here is generated, so the corners do not mix.
set low 335.0
set high 349.5
set limit 350.0

set pins {}
foreach name [vc1_clock::port_registers] {
    set iterm [vc1_clock::clock_pin $name]
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
}

proc vt_outside {pins low high} {
    set outside 0.0
    set count 0
    foreach pin $pins {
        set a [get_property $pin arrival_max_rise]
        if {$a < $low || $a > $high} {
            set outside [expr {$outside + max($low - $a, $a - $high)}]
            incr count
        }
    }
    return [list $outside $count]
}

proc vt_latest {} {
    set latest 0.0
    foreach clock {core_clk fab_clk} {
        foreach sink [vc1_clock::sink_arrivals $clock] {
            set latest [expr {max($latest, [lindex $sink 1])}]
        }
    }
    return $latest
}

# The delay cells that the flow put on clock paths, up to three stages above
# a register outside the window
proc vt_candidates {pins low high} {
    set cells {}
    foreach pin $pins {
        set a [get_property $pin arrival_max_rise]
        if {$a >= $low && $a <= $high} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[vc1_clock::clock_pin [$inst getName]] getNet]
        for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
            set driver [vc1_clock::driver $net]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[regexp {^(port_fine|port_delay|port_clock_delay|tree_delay)_} [$cell getName]] && \
                    [$cell getName] ni $cells} {
                lappend cells [$cell getName]
            }
            set above [$cell findITerm A]
            if {$above eq "NULL"} break
            set net [$above getNet]
        }
    }
    return $cells
}

lassign [vt_outside $pins $low $high] outside count
set latest [vt_latest]
puts [format "vt_trim: before, %d port registers outside %.1f to %.1f ps by %.1f ps in all, latest sink %.1f ps at SS" \
    $count $low $high $outside $latest]
set swaps 0
for {set round 0} {$round < 8 && $count} {incr round} {
    set best ""
    set best_outside $outside
    set best_master ""
    foreach name [vt_candidates $pins $low $high] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
        foreach other {SL L R} {
            if {$other eq $flavour} continue
            set cell [lindex [get_lib_cells -quiet */$stem$other] 0]
            if {$cell eq ""} continue
            replace_cell [get_cells $name] $cell
            lassign [vt_outside $pins $low $high] trial trial_count
            # no sink may go over the limit, or over the latest as it stands
            if {$trial < $best_outside - 0.05 && [vt_latest] <= max($limit, $latest)} {
                set best $name
                set best_outside $trial
                set best_master $stem$other
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
    }
    if {$best eq ""} break
    set from [[[$block findInst $best] getMaster] getName]
    replace_cell [get_cells $best] [lindex [get_lib_cells */$best_master] 0]
    incr swaps
    lassign [vt_outside $pins $low $high] outside count
    set latest [vt_latest]
    puts [format "vt_trim: round %d, %s %s to %s, %d port registers outside by %.1f ps in all, latest sink %.1f ps" \
        $round $best $from $best_master $count $outside $latest]
}
set latest [vt_latest]
puts [format "vt_trim: after, %d swaps, %d port registers outside %.1f to %.1f ps, latest sink %.1f ps at SS" \
    $swaps $count $low $high $latest]
foreach {scene delay check} {slow max setup fast min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    puts [format "vt_trim: after %s WNS %.2f ps at %s (%s)" $check [sta::time_sta_ui [$path slack]] $scene \
        [get_full_name [$path pin]]]
}
write_db $output
