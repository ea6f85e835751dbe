# Post-route ECO on extracted wires (make flow-eco, 5_3_fillcell.odb to
# 5_4_eco.odb): spare tie nets, slew, fab_clk's port register clock arrival
# and the last hold misses, with a hold round on the routed result

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Extracted wires for every loaded corner: the kit has one set of rules, and
# sign-off reads them the same way. The constraints' set_load only takes
# effect on nets whose SPEF is read after it, so the SPEF is read again
# after each read_sdc.
#
# Extraction orders the wires of the database it reads, and an ordered wire
# can join a router's short end stub to the path before it, so that the DEF
# drops the end extension of that path: on the first whole run through this
# stage, sign-off's lvs group found 10 M2 wire ends 6 nm shorter in the GDS
# than in the database. Extracting R3's final database (routed, never
# extracted in a session that saved it) and writing its DEF gave the same
# ordered form on those nets, where the router's own form keeps the
# extension. So this session never extracts its own database: a session of its
# own reads a written copy (or the stage's input), extracts it and writes
# the SPEF.
if {[info exists ::env(ECO_EXTRACT_DB)]} {
    read_db $::env(ECO_EXTRACT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit
}

proc eco_extract {name {db ""}} {
    if {$db eq ""} {
        set db $::env(RESULTS_DIR)/5_4_eco_extract.odb
        write_db $db
    }
    set spef $::env(RESULTS_DIR)/$name.spef
    set log $::env(LOG_DIR)/5_4_eco_extract_$name.log
    file delete -force $spef
    if {[catch {exec env ECO_EXTRACT_DB=$db ECO_EXTRACT_SPEF=$spef \
            $::env(OPENROAD_EXE) -exit -no_init -threads 1 [info script] >& $log} message] || ![file exists $spef]} {
        error "post_route_eco: extraction of $db failed, see $log"
    }
    eco_read_spef $name
}

# the same in this session, for the test mode sessions, which write nothing
proc eco_extract_here {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    eco_read_spef $name
}

proc eco_read_spef {name} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# Hold check of one test mode at FF alone, on the edited database. The ECO
# session below runs this script again for each test mode, with
# ECO_HOLD_MODE, SIGNOFF_MODE and CORNERS set, and mends what it lists.
if {[info exists ::env(ECO_HOLD_MODE)]} {
    set mode $::env(ECO_HOLD_MODE)
    read_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
    define_process_corner -ext_model_index 0 X
    eco_extract_here 5_4_eco_$mode
    set ::clock_tree_built 1
    read_sdc $::env(VC1_VLC_SDC)
    eco_read_spef 5_4_eco_$mode
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)]
    puts "post_route_eco: $mode hold, [llength $paths] endpoints under $::env(ECO_HOLD_MARGIN) ps at FF"
    foreach path $paths {
        puts [format "post_route_eco: %s hold %s %.2f" $mode [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
    }
    exit
}

# Routed database, extracted, functional mode at both corners
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
eco_extract 5_4_eco_before $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(VC1_VLC_SDC)
eco_read_spef 5_4_eco_before
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]

# Port registers, latest sinks and worst slack. With both corners loaded a
# pin's late arrival is the SS one; no clock here is generated, so the
# corners do not mix.
proc eco_figures {stage} {
    foreach clock {core_clk fab_clk} {
        lassign [lindex [lsort -real -index 1 [vc1_clock::sink_arrivals $clock]] end] name latest
        puts [format "post_route_eco: %s %s latest sink %.1f ps at SS (%s)" $stage $clock $latest $name]
    }
    set by_clock [dict create]
    foreach name [vc1_clock::port_registers] {
        set iterm [vc1_clock::clock_pin $name]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        dict lappend by_clock [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
    }
    dict for {clock arrivals} $by_clock {
        puts [format "post_route_eco: %s %s port registers %d, mean %.1f ps, %.1f to %.1f ps at SS" \
            $stage $clock [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    foreach {scene delay check} {slow max setup fast min hold} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        set worst [sta::time_sta_ui [$path slack]]
        set endpoint [get_full_name [$path pin]]
        set missing [llength [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
        puts [format "post_route_eco: %s %s WNS %.2f ps at %s, %d endpoints under 0 (%s)" \
            $stage $check $worst $scene $missing $endpoint]
    }
}

eco_figures before

# Incremental routing from here: fillers out, changes tracked by the router
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Spare tie nets that the legaliser stretched: on run R3 spare group 35's
# one TIELOx1 drove 106 inputs at 0.44 ns at FF against the 0.32 ns limit
# (sign-off's electrical group), over 30 um along the top edge, its tie cell
# some 20 um from its gates. A net whose inputs span more than 12 um is cut
# by x (or y) into pieces of at most that span (the groups span 5 to 11 um
# as built), and each piece but the one
# nearest the group's tie cell gets a tie cell of its own at its centre,
# named in the group (spare_groupN_tie_low_splitK on net
# spare_groupN_splitK_low), so that the revision ECO and the spare map read
# it as the group's. A tie cell more than 5 um from the centre of its piece
# moves there. The old net loses its wire and is routed again.
set tie_span 12.0
set tie_reach 5.0
set tie_nets {}
set tie_masters {}
proc eco_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach net [$block getNets] {
    if {![regexp {^spare_group(\d+)_low$} [$net getName] -> group]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {[$iterm isOutputSignal]} {
            set driver [list [$iterm getInst] [eco_microns $x] [eco_microns $y]]
        } else {
            lappend loads [list $iterm [eco_microns $x] [eco_microns $y]]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        error "post_route_eco: spare tie net [$net getName] has no driver or no load"
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set pieces [expr {max(1, int(ceil(max($span_x, $span_y) / $tie_span)))}]
    set sorted [lsort -real -index $axis $loads]
    set per_piece [expr {int(ceil(double([llength $sorted]) / $pieces))}]
    lassign $driver tie tie_x tie_y
    set groups {}
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set members [lrange $sorted [expr {$piece * $per_piece}] [expr {($piece + 1) * $per_piece - 1}]]
        if {[llength $members]} {
            lappend groups $members
        }
    }
    # the piece whose centre is nearest the tie cell keeps it
    set keep 0
    set best 1e9
    set index 0
    set centres {}
    foreach members $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
        lappend centres [list $cx $cy]
        if {hypot($cx - $tie_x, $cy - $tie_y) < $best} {
            set best [expr {hypot($cx - $tie_x, $cy - $tie_y)}]
            set keep $index
        }
        incr index
    }
    set far [expr {$best > $tie_reach}]
    if {[llength $groups] == 1 && !$far} continue
    lappend tie_masters [[$tie getMaster] getName]
    if {$far} {
        # moved to its piece's centre; legalised with the new cells
        lassign [lindex $centres $keep] cx cy
        set unit [$block getDbUnitsPerMicron]
        $tie setDoNotTouch 0
        $tie setLocation [expr {round($cx * $unit)}] [expr {round($cy * $unit)}]
        $tie setDoNotTouch 1
        dict unset masters [$tie getName]
        puts [format "post_route_eco: %s moved %.1f um to %.1f %.1f" [$tie getName] $best $cx $cy]
    }
    $net setDoNotTouch 0
    set index 0
    set split 0
    foreach members $groups {
        if {$index == $keep} {
            incr index
            continue
        }
        incr split
        set name spare_group${group}_tie_low_split$split
        set inst [odb::dbInst_create $block [$tie getMaster] $name]
        set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
        set unit [$block getDbUnitsPerMicron]
        $inst setLocation [expr {round($cx * $unit)}] [expr {round($cy * $unit)}]
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block spare_group${group}_split${split}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                [$inst findITerm [[$iterm getMTerm] getName]] connect $new_net
            }
        }
        # the spare gates are dont_touch, which bars reconnecting them
        foreach member $members {
            set iterm [lindex $member 0]
            set load [$iterm getInst]
            set flag [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $new_net
            $load setDoNotTouch $flag
        }
        $inst setDoNotTouch 1
        $new_net setDoNotTouch 1
        puts [format "post_route_eco: %s ahead of %d inputs of spare group %s at %.1f %.1f" \
            $name [llength $members] $group $cx $cy]
        incr index
    }
    $net setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend tie_nets [$net getName]
    puts [format "post_route_eco: spare tie net %s spanned %.1f by %.1f um over %d inputs, %d pieces" \
        [$net getName] $span_x $span_y [llength $loads] [llength $groups]]
}
puts "post_route_eco: [llength $tie_nets] spare tie nets split or their tie cells moved"

# Slew on the extracted wires. On run R3 sign-off found 32 clock gate test
# enables of bitplane planes 0 and 3 at 0.47 ns at SS, against 0.32 ns, on
# one leaf of the scan enable tree (a BUFx4 over 43 loads across 138 um).
# Every mode holds scan_en by case analysis, so on a constant net the timer
# computes no transition and repair_design sees nothing: the case analysis
# is lifted for it and set again by the next read of the constraints.
unset_case_analysis [get_ports scan_en]
repair_design -verbose

# Scan inputs with no buffer at their port: a port that meets a flop's scan
# input directly takes the input's hold miss (scan_in[6], -17.8 ps at FF on
# R3) and fails sign-off's port buffer rule.
set port_index 0
foreach port [get_ports scan_in*] {
    set net [get_nets [get_name $port]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [regexp {^BUF} [get_property [get_cells -of_objects $loads] ref_name]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $loads \
        -buffer_name scan_in_buffer_$port_index -net_name scan_in_buffer_$port_index
    puts "post_route_eco: [get_name $port] buffered ahead of [llength $loads] loads"
    incr port_index
}

# Port registers into 335 to 350 ps at SS. The smallest step that one delay
# cell gives is about 15 ps (a BUFx6f SLVT ahead of a leaf of nine
# registers), so the window is 15 ps wide: a register just under it can
# always land in it. Each register under 335 ps gets one more cell between its leaf and its
# clock pin. The cell is picked from the buffers by trying each in turn: the
# one whose registers' mean comes nearest 343 ps, with none over 347 ps,
# which leaves 3 ps for the routed wires. The new nets and the leaves they
# split have no extracted wire, so they get the placement estimate.
set port_low 335.0
set port_high 347.0
set port_aim 343.0
set port_cells {}
foreach size {2 3 4 4f 5 6f} {
    foreach vt {R L SL} {
        lappend port_cells BUFx${size}_ASAP7_75t_$vt
    }
}
set port_buffers 0

# Sign-off holds the registers on port paths within 5% of the period of
# their clock's mean arrival at the registers (its clocks group), since the
# port budgets count from that mean. A clock whose mean at SS lies so low
# that the window's top is out of that reach keeps its port registers where
# the tree put them: on run R3 core_clk's mean was 266.8 ps and the limit
# 44.4 ps, and the port delay cells took its port skew to 65.9 ps. Here
# both figures come from this session's timing, whose derates make them
# about 5% larger than sign-off's, which errs on the side of leaving a clock
# alone.
set port_names {}
foreach clock {core_clk fab_clk} {
    set arrivals [lmap sink [vc1_clock::sink_arrivals $clock] {lindex $sink 1}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set reach [expr {$mean + 0.05 * [get_property [get_clocks $clock] period]}]
    set names {}
    foreach name [vc1_clock::port_registers] {
        set iterm [vc1_clock::clock_pin $name]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            lappend names $name
        }
    }
    if {$port_high > $reach} {
        puts [format "post_route_eco: %s port registers stay: sink mean %.1f ps at SS, port skew reach %.1f ps, under the window's top %.1f ps" \
            $clock $mean $reach $port_high]
        continue
    }
    puts [format "post_route_eco: %s port registers into the window: sink mean %.1f ps at SS, port skew reach %.1f ps" \
        $clock $mean $reach]
    lappend port_names {*}$names
}

proc eco_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# With CORE_CLOCK_RAISE, the tree stage put a delay cell ahead of each group
# of core_clk's port registers (port_fine_*, the last of a chain drives the
# registers), chosen on the placement estimate. On the extracted wires a
# group outside the window has that cell swapped for the buffer, of any
# size or threshold flavour, that leaves its registers nearest the window,
# then nearest 343 ps. A resized cell is legalized and its nets routed
# again with the others.
set port_trimmed 0
if {[info exists ::env(CORE_CLOCK_RAISE)] && $::env(CORE_CLOCK_RAISE)} {
    set trim_cells {}
    foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 20f 24} {
        foreach vt {R L SL} {
            set cell BUFx${size}_ASAP7_75t_$vt
            if {[llength [get_lib_cells -quiet */$cell]]} {
                lappend trim_cells $cell
            }
        }
    }
    set port_set [dict create]
    foreach name $port_names {
        dict set port_set $name 1
    }
    proc eco_window_score {arrivals low high aim} {
        set outside 0.0
        foreach a $arrivals {
            set outside [expr {$outside + max(0.0, $low - $a) + max(0.0, $a - $high)}]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        return [expr {1000.0 * $outside + abs($mean - $aim)}]
    }
    # the cell of trim_cells for buffer that leaves pins nearest the window,
    # then nearest the aim; current stays unless another is better by 0.1
    proc eco_best_cell {buffer current pins cells low high aim} {
        set best $current
        set best_score [eco_window_score [eco_arrivals $pins] $low $high $aim]
        foreach cell $cells {
            replace_cell $buffer $cell
            set score [eco_window_score [eco_arrivals $pins] $low $high $aim]
            if {$score < $best_score - 0.1} {
                set best $cell
                set best_score $score
            }
        }
        replace_cell $buffer $best
        return $best
    }
    set chain_trimmed 0
    foreach inst [$block getInsts] {
        if {![string match port_fine_* [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set name [[$load getInst] getName]
                if {[$load isInputSignal] && [dict exists $port_set $name]} {
                    lappend pins [get_pins $name/[[$load getMTerm] getName]]
                }
            }
        }
        if {![llength $pins]} continue
        set arrivals [eco_arrivals $pins]
        if {[tcl::mathfunc::min {*}$arrivals] >= $port_low && [tcl::mathfunc::max {*}$arrivals] <= $port_high} continue
        set buffer [get_cells [$inst getName]]
        set first [[$inst getMaster] getName]
        set before [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        set best [eco_best_cell $buffer $first $pins $trim_cells $port_low $port_high $port_aim]
        set arrivals [eco_arrivals $pins]
        # A group still outside the window with its last cell at its best:
        # the cells before it in its chain (port_fine_* cells driving the
        # last one's input) are swapped the same way, one at a time from the
        # registers up, each followed by the last cell again. On the netlist
        # of 5289164 (run F5) 30 of the 39 groups had chains of two cells,
        # 28 of the last cells were BUFx2 SL, the smallest step of the tree
        # stage's table, and the groups' means lay 22 ps apart at the tree
        # stage's estimate. On F5's extracted wires the last cell's swap
        # alone brought every group into the window (larger buffers are
        # faster there), so this walk has acted only in a trial on run F4
        # with the window narrowed to 340 to 341 ps.
        set link $inst
        while {[tcl::mathfunc::min {*}$arrivals] < $port_low || [tcl::mathfunc::max {*}$arrivals] > $port_high} {
            set previous ""
            foreach iterm [$link getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [vc1_clock::driver [$iterm getNet]]
                if {$source ne "NULL" && [string match port_fine_* [[$source getInst] getName]]} {
                    set previous [$source getInst]
                }
            }
            if {$previous eq ""} break
            set previous_first [[$previous getMaster] getName]
            set previous_best [eco_best_cell [get_cells [$previous getName]] $previous_first $pins $trim_cells \
                $port_low $port_high $port_aim]
            set best [eco_best_cell $buffer $best $pins $trim_cells $port_low $port_high $port_aim]
            set arrivals [eco_arrivals $pins]
            puts [format "post_route_eco: %s ahead of %s, %s to %s, its registers now %.1f to %.1f ps" \
                [$previous getName] [$inst getName] $previous_first $previous_best \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
            if {$previous_best ne $previous_first} {
                incr chain_trimmed
            }
            set link $previous
        }
        puts [format "post_route_eco: %s %s to %s ahead of %d registers, %.1f to %.1f ps, now %.1f to %.1f ps" \
            [$inst getName] $first $best [llength $pins] {*}$before \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        if {$best ne $first} {
            incr port_trimmed
        }
    }
    puts "post_route_eco: $port_trimmed tree-stage port delay cells swapped, and $chain_trimmed before them in their chains"
}

for {set round 0} {$round < 4} {incr round} {
    set short [dict create]
    foreach name $port_names {
        set iterm [vc1_clock::clock_pin $name]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[get_property $pin arrival_max_rise] < $port_low} {
            dict lappend short [[$iterm getNet] getName] $pin
        }
    }
    puts "post_route_eco: port round $round, [dict size $short] clock nets with registers under $port_low ps"
    if {![dict size $short]} break

    set inserted {}
    set index 0
    dict for {net pins} $short {
        insert_buffer -buffer_cell [lindex $port_cells 0] -net $net -load_pins $pins \
            -buffer_name port_delay_${round}_$index -net_name port_delay_${round}_$index
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
            -filter "direction==output"]]
        est::estimate_parasitic_net [get_nets $net]
        est::estimate_parasitic_net [get_nets -of_objects [lindex $pins 0]]
        lappend inserted [list [get_full_name $buffer] $pins]
        incr index
    }
    sta::delays_invalid

    foreach entry $inserted {
        lassign $entry buffer pins
        set best ""
        set best_score 1e9
        foreach cell $port_cells {
            replace_cell $buffer $cell
            set arrivals [eco_arrivals $pins]
            set low [tcl::mathfunc::min {*}$arrivals]
            if {[tcl::mathfunc::max {*}$arrivals] > $port_high} continue
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set score [expr {$low >= $port_low ? abs($mean - $port_aim) : 1000 - $low}]
            if {$score < $best_score} {
                set best $cell
                set best_score $score
            }
        }
        if {$best eq ""} {
            set best [lindex $port_cells end]
            puts "post_route_eco: $buffer takes its registers over $port_high ps with every cell"
        }
        replace_cell $buffer $best
        set arrivals [eco_arrivals $pins]
        puts [format "post_route_eco: %s %s ahead of %d registers, %.1f to %.1f ps" $buffer $best [llength $pins] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        incr port_buffers
    }
}
puts "post_route_eco: $port_buffers port delay cells"

# The port delays count from the registers' mean arrival, which has moved
read_sdc $::env(VC1_VLC_SDC)

# Hold at FF on the extracted wires. The nets made here have only an
# estimate or no wire until they are routed, and 5 ps covers the difference.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -verbose

# New and resized cells are legalised around the others, which stay where
# they are, and lose the wires of their nets
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# A moved or new tie cell (three sites) with a site of padding on each side
# finds no gap near its gates, where the fillers leave gaps of one to three
# sites: on run R3 the legaliser put spare group 35's tie cell 23.3 um from
# where the stage had moved it, as far from its gates as before. Without the
# padding it landed 1.4 um away (a trial legalisation of that cell alone).
if {[llength $tie_masters]} {
    set_placement_padding -masters [lsort -unique $tie_masters] -left 0 -right 0
}

# no placement padding in the channels between SRAMs, as in every
# legalization since the clock tree
source [file join [file dirname [info script]] channels.tcl]

proc eco_legalize {} {
    global block masters
    set changed {}
    set status [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            dict set status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    set nets 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
    }
    puts "post_route_eco: [llength $changed] new or resized cells, $nets nets to route again"
}

eco_legalize

# Test modes, one session each at FF alone, side by side on half the
# threads: shift times the chains on scan_clk and capture the crossings,
# which the functional mode leaves out. Each lists its endpoints under the
# margin.
set threads [expr {max(1, $::env(NUM_CORES) / 2)}]
proc eco_mode_misses {round margin} {
    global threads
    write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
    set sessions {}
    foreach mode {shift capture} {
        lappend sessions $mode [open "|env ECO_HOLD_MODE=$mode SIGNOFF_MODE=$mode CORNERS=fast ECO_HOLD_MARGIN=$margin \
            $::env(OPENROAD_EXE) -exit -no_init -threads $threads [info script] 2>@1" r]
    }
    set misses {}
    foreach {mode session} $sessions {
        set text [read $session]
        close $session
        set log [open $::env(LOG_DIR)/5_4_eco_${mode}_$round.log w]
        puts -nonewline $log $text
        close $log
        if {![regexp "post_route_eco: $mode hold, \\d+ endpoints" $text]} {
            error "post_route_eco: the $mode hold session gave no figures, see 5_4_eco_${mode}_$round.log"
        }
        foreach line [split $text "\n"] {
            if {[regexp {^post_route_eco: \S+ hold (\S+) (\S+)$} $line -> pin slack]} {
                lappend misses $pin $slack
            } elseif {[string match "post_route_eco: *" $line]} {
                puts $line
            }
        }
    }
    return $misses
}

# Delay cells ahead of each listed endpoint, about 8 ps each at FF, enough
# to bring it to the hold margin
set hold_step 8.0
proc eco_hold_cells {misses tag} {
    global hold_margin hold_step
    set index 0
    foreach {pin slack} $misses {
        set count [expr {int(ceil(($hold_margin - $slack) / $hold_step))}]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [get_pins $pin] \
                -buffer_name ${tag}_$index -net_name ${tag}_$index
            incr index
        }
    }
    return $index
}

for {set round 0} {$round < 3} {incr round} {
    set misses [eco_mode_misses $round $hold_margin]
    if {![llength $misses]} break
    if {$round == 2} {
        puts "post_route_eco: [expr {[llength $misses] / 2}] test mode endpoints left under $hold_margin ps"
        break
    }
    set index [eco_hold_cells $misses mode_hold_$round]
    puts "post_route_eco: test mode round $round, $index delay cells"
    eco_legalize
}

# Routing of the changed nets alone, every other net held as it was
# (eco_route.tcl)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

source [file join [file dirname [info script]] eco_route.tcl]
eco_route::read_patches $::env(RESULTS_DIR)/5_4_eco_held.def
eco_route::hold_routed
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
eco_route::route_clean 5_4_eco $route_args
eco_route::release_all
if {![design_is_routed]} {
    error "post_route_eco: nets left unrouted"
}

# Hold again on the routed and extracted result. The cells above were
# placed on estimates: on run R3 three endpoints that had 5 ps before the
# routing read -1.2 ps at FF after it. Endpoints under 1 ps in any mode get
# delay cells to the 5 ps margin, which are routed as above with every
# other net held; at most two such rounds.
set post_margin 1
for {set round 0} {$round < 3} {incr round} {
    eco_extract 5_4_eco_post_$round
    read_sdc $::env(VC1_VLC_SDC)
    eco_read_spef 5_4_eco_post_$round
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $post_margin] {
        lappend misses [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    set functional [expr {[llength $misses] / 2}]
    lappend misses {*}[eco_mode_misses post_$round $post_margin]
    puts "post_route_eco: routed round $round, $functional functional and [expr {[llength $misses] / 2 - $functional}] test mode endpoints under $post_margin ps at FF"
    if {![llength $misses]} break
    if {$round == 2} {
        puts "post_route_eco: [expr {[llength $misses] / 2}] endpoints left under $post_margin ps after the routed rounds"
        break
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set index [eco_hold_cells $misses routed_hold_$round]
    puts "post_route_eco: routed round $round, $index delay cells"
    eco_legalize
    eco_route::read_patches $::env(RESULTS_DIR)/5_4_eco_held.def
    eco_route::hold_routed
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_post_$round.rpt
    eco_route::clear_access
    eco_route::route_clean 5_4_eco_post_$round $route_args
    eco_route::release_all
    if {![design_is_routed]} {
        error "post_route_eco: nets left unrouted after routed round $round"
    }
}

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] supply.tcl]
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
check_placement

# After: extracted again, with the constraints read for the final netlist
eco_extract 5_4_eco
read_sdc $::env(VC1_VLC_SDC)
eco_read_spef 5_4_eco
eco_figures after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
