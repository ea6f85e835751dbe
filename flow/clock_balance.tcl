# Clock tree shaping after the builder: SRAM clock pins, port registers and
# early branches (sourced by post_cts.tcl and scripts/check_clocks.tcl)

namespace eval vc1_clock {
    # A port register earlier than target - window gets one more delay cell
    # (BUFx4, about 26 ps at SS). The window is wider than that step, so no
    # register is taken past the target: with a window of 16 ps the port
    # registers reached 355 ps, over the 350 ps insertion limit.
    variable port_target_ps 348
    variable port_window_ps 30
    variable delay_cell BUFx4_ASAP7_75t_L

    proc block {} {
        return [ord::get_db_block]
    }

    proc is_register {inst} {
        return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # Nets below a root through the tree's buffers and inverters, not
    # through clock gates, that reach a register's clock pin directly
    proc leaf_nets {root} {
        set leaves {}
        set queue [list $root]
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set is_leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[is_register $inst] && ![string match ICG* $master]} {
                    set is_leaf 1
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
            if {$is_leaf && $net ne $root} {
                lappend leaves $net
            }
        }
        return $leaves
    }

    proc iterm_xy {iterm} {
        if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        return [lrange $xy 1 2]
    }

    # Each SRAM clock pin gets a buffer of its own beside the pin, fed from
    # the net two levels above the leaf whose driver is nearest to it. The
    # pin's 25 fF then loads no leaf of the flops, and the SRAM is clocked
    # with the flops around it or a little earlier, which its 50 ps input
    # hold needs.
    variable sram_buffer BUFx12_ASAP7_75t_SL

    proc hang_srams {pins} {
        set leaves_of [dict create]
        set count 0
        foreach entry $pins {
            lassign $entry inst_name net_name
            set inst [[block] findInst $inst_name]
            set root [[block] findNet $net_name]
            if {![dict exists $leaves_of $net_name]} {
                dict set leaves_of $net_name [leaf_nets $root]
            }
            set iterm [$inst findITerm clk]
            lassign [iterm_xy $iterm] x y
            set best NULL
            set best_distance 0
            foreach leaf [dict get $leaves_of $net_name] {
                lassign [iterm_xy [driver $leaf]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                error "clock_balance: no register leaf under $net_name for $inst_name"
            }
            # two levels up: the buffer and the 25 fF pin take about as long
            # as those two levels
            set parent $best
            for {set level 0} {$level < 2} {incr level} {
                set above [[[driver $parent] getInst] findITerm A]
                if {$above eq "NULL" || [$above getNet] eq "NULL"} break
                set parent [$above getNet]
            }
            variable sram_buffer
            set name "sram_clock_buffer_$count"
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_buffer] $name]
            set net [odb::dbNet_create [block] "sram_clock_$count"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            # beside the pin, outside the SRAM; detailed placement legalises it
            set step [expr {3 * [[block] getDbUnitsPerMicron]}]
            set box [$inst getBBox]
            set bx [expr {$x <= ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
            $buffer setLocation $bx $y
            $buffer setPlacementStatus PLACED
            incr count
            puts [format "clock_balance: %s clk by %s from %s, two levels above %s (%.1f um away)" $inst_name $name \
                [$parent getName] [$best getName] [expr {$best_distance / double([[block] getDbUnitsPerMicron])}]]
        }
        return $count
    }

    proc clock_pin {inst_name} {
        set inst [[block] findInst $inst_name]
        foreach name {CLK clk} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    proc register_names {pins} {
        set names {}
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || ![is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
            lappend names [$inst getName]
        }
        return [lsort -unique $names]
    }

    # Registers on the quantizer and fabric port paths
    proc port_registers {} {
        set quantizer_in [get_ports {q_tdata[*] q_tuser[*] q_tlast q_tvalid}]
        set fabric_out [get_ports {f_tdata[*] f_tkeep[*] f_tdest[*] f_tlast f_tvalid}]
        set names [register_names [get_fanout -from $quantizer_in -endpoints_only -flat]]
        lappend names {*}[register_names [get_fanin -to [get_ports q_tready] -startpoints_only -flat]]
        lappend names {*}[register_names [get_fanin -to $fabric_out -startpoints_only -flat]]
        lappend names {*}[register_names [get_fanout -from [get_ports f_tready] -endpoints_only -flat]]
        return [lsort -unique $names]
    }

    # The interfaces are built for the same insertion delay, with no skew
    # allowance, so each port register's clock is delayed up to the target
    # by buffers between its leaf and its clock pin, one stage a round.
    proc balance_ports {{clock ""}} {
        variable port_target_ps
        variable port_window_ps
        variable delay_cell
        set names [port_registers]
        if {$clock ne ""} {
            set names [clock_registers $names $clock]
        }
        puts "clock_balance: [llength $names] port registers"
        for {set round 0} {$round < 16} {incr round} {
            estimate_parasitics -placement
            set short [dict create]
            set low 1e9
            set high 0
            foreach name $names {
                set iterm [clock_pin $name]
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set arrival [get_property $pin arrival_max_rise]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
                if {$arrival < $port_target_ps - $port_window_ps} {
                    dict lappend short [[$iterm getNet] getName] $pin
                }
            }
            puts [format "clock_balance: round %d, port registers %.1f to %.1f ps, %d nets short" \
                $round $low $high [dict size $short]]
            if {![dict size $short]} {
                return [list $low $high]
            }
            set index 0
            dict for {net pins} $short {
                insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins \
                    -buffer_name port_clock_delay_${round}_$index -net_name port_clock_${round}_$index
                incr index
            }
        }
        error "clock_balance: port registers not balanced after 16 rounds"
    }

    # The registers among names that one clock reaches
    proc clock_registers {names clock} {
        set result {}
        foreach name $names {
            set iterm [clock_pin $name]
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
                lappend result $name
            }
        }
        return $result
    }

    # Delay cells and the step that each adds ahead of one port register at
    # SS, at the tree stage's placement estimate: measured over seven
    # registers at 320 to 347 ps on core_clk's raised tree (the middle of
    # each cell's range, runs/s3_core_tree.rst). No buffer adds less than
    # about 16 ps.
    variable fine_steps {BUFx2_ASAP7_75t_SL 17.3 BUFx6f_ASAP7_75t_L 18.9 BUFx3_ASAP7_75t_L 19.5
        BUFx2_ASAP7_75t_L 20.8 BUFx4_ASAP7_75t_SL 23.2 BUFx16f_ASAP7_75t_L 23.8
        BUFx8_ASAP7_75t_L 26.0 BUFx4_ASAP7_75t_L 27.1 BUFx24_ASAP7_75t_L 28.8}
    # the registers that each fine delay cell serves, by the cell's name
    variable fine_groups [dict create]

    proc nearest_cell {want} {
        variable fine_steps
        set best ""
        set error 1e9
        foreach {cell step} $fine_steps {
            if {abs($step - $want) < $error} {
                set error [expr {abs($step - $want)}]
                set best $cell
            }
        }
        return $best
    }

    # A leaf's short registers in groups no wider than 3 ps in arrival and
    # 10 um in x and in y, so that one delay cell sits near all that it
    # serves. Entries are {name pin arrival}.
    proc fine_clusters {entries} {
        set by_arrival {}
        set cluster {}
        set first ""
        foreach entry [lsort -real -index 2 $entries] {
            if {$first ne "" && [lindex $entry 2] - $first > 3.0} {
                lappend by_arrival $cluster
                set cluster {}
                set first ""
            }
            if {$first eq ""} {
                set first [lindex $entry 2]
            }
            lappend cluster $entry
        }
        lappend by_arrival $cluster
        set unit [[block] getDbUnitsPerMicron]
        set result {}
        foreach cluster $by_arrival {
            set placed {}
            foreach entry $cluster {
                lassign [iterm_xy [clock_pin [lindex $entry 0]]] x y
                lappend placed [list {*}$entry [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
            }
            foreach axis {3 4} {
                set split {}
                foreach group [expr {$axis == 3 ? [list $placed] : $placed}] {
                    set part {}
                    set first ""
                    foreach entry [lsort -real -index $axis $group] {
                        if {$first ne "" && [lindex $entry $axis] - $first > 10.0} {
                            lappend split $part
                            set part {}
                            set first ""
                        }
                        if {$first eq ""} {
                            set first [lindex $entry $axis]
                        }
                        lappend part $entry
                    }
                    lappend split $part
                }
                set placed $split
            }
            foreach group $placed {
                lappend result [lmap entry $group {lrange $entry 0 2}]
            }
        }
        return $result
    }

    # Port registers of one clock into low..high at the placement estimate,
    # after the tree stage's repair, legalized before each round's reading.
    # Each short group gets a chain of cells whose steps add up to its
    # shortfall to the middle of the window; in later rounds the cell
    # nearest a group's registers is swapped for the one whose step moves the
    # group's mean nearest the middle. A group short by less than the
    # smallest step that still lands it under high gets none. A cell goes
    # back to none of the cells it has had: on the netlist of 5289164 one
    # group went back and forth between two cells from round 4 to round 11.
    # When the rounds run out, the last changes are legalized and the
    # parasitics estimated again, for the repair that follows (that run's
    # repair stopped with EST-0104 after a last swap left unlegalized).
    proc balance_ports_fine {names low high} {
        variable fine_steps
        variable fine_groups
        set had [dict create]
        set mid [expr {($low + $high) / 2.0}]
        set smallest [tcl::mathfunc::min {*}[dict values $fine_steps]]
        set largest [tcl::mathfunc::max {*}[dict values $fine_steps]]
        set least [expr {$smallest - ($high - $mid)}]
        for {set round 0} {$round < 12} {incr round} {
            detailed_placement
            estimate_parasitics -placement
            set short [dict create]
            set arrival [dict create]
            set lo 1e9
            set hi 0
            set inside 0
            set over 0
            foreach name $names {
                set iterm [clock_pin $name]
                set pin [get_pins $name/[[$iterm getMTerm] getName]]
                set a [get_property $pin arrival_max_rise]
                dict set arrival $name $a
                set lo [expr {min($lo, $a)}]
                set hi [expr {max($hi, $a)}]
                if {$a >= $low && $a <= $high} { incr inside }
                if {$a > $high} { incr over }
                if {$a < $low} {
                    dict lappend short [[$iterm getNet] getName] [list $name $pin $a]
                }
            }
            set swapped 0
            dict for {buffer members} $fine_groups {
                set inst [[block] findInst $buffer]
                if {$inst eq "NULL"} continue
                set sum 0.0
                foreach name $members { set sum [expr {$sum + [dict get $arrival $name]}] }
                set dev [expr {$sum / [llength $members] - $mid}]
                if {abs($dev) <= 1.0} continue
                set cell [[$inst getMaster] getName]
                if {![dict exists $fine_steps $cell]} continue
                set next [nearest_cell [expr {[dict get $fine_steps $cell] - $dev}]]
                if {![dict exists $had $buffer]} {
                    dict set had $buffer [list $cell]
                }
                if {$next ne $cell && $next ni [dict get $had $buffer]} {
                    replace_cell [get_cells $buffer] [lindex [get_lib_cells */$next] 0]
                    dict lappend had $buffer $next
                    incr swapped
                }
            }
            set inserted 0
            set stuck 0
            set groups {}
            dict for {net entries} $short {
                # a group already given a cell is tuned by swaps alone
                set driver [driver [[block] findNet $net]]
                if {$driver ne "NULL" && [dict exists $fine_groups [[$driver getInst] getName]]} continue
                lappend groups {*}[fine_clusters $entries]
            }
            foreach entries $groups {
                set sum 0.0
                set pins {}
                set members {}
                foreach entry $entries {
                    lassign $entry name pin a
                    set sum [expr {$sum + $a}]
                    lappend pins $pin
                    lappend members $name
                }
                set need [expr {$mid - $sum / [llength $entries]}]
                if {$need < $least} {
                    incr stuck [llength $entries]
                    continue
                }
                # k cells of about need / k each, k chosen so that the steps
                # lie nearest the cells' range
                set best_k 1
                set best_error 1e9
                for {set k 1} {$k <= 6} {incr k} {
                    set per [expr {min($largest, max($smallest, $need / $k))}]
                    set error [expr {abs($k * $per - $need)}]
                    if {$error < $best_error - 0.5} {
                        set best_error $error
                        set best_k $k
                    }
                }
                set per [expr {$need / $best_k}]
                # each cell goes between the last and the registers
                set iterm [clock_pin [lindex $members 0]]
                for {set k 0} {$k < $best_k} {incr k} {
                    set name port_fine_${round}_${inserted}_$k
                    insert_buffer -buffer_cell [nearest_cell $per] -net [[$iterm getNet] getName] -load_pins $pins \
                        -buffer_name $name -net_name $name
                }
                set buffer [[driver [[clock_pin [lindex $members 0]] getNet]] getInst]
                dict set fine_groups [$buffer getName] $members
                incr inserted
            }
            puts [format "clock_balance: fine round %d, port registers %.1f to %.1f ps, %d of %d in %.1f to %.1f, %d over, %d short by less than a step, %d groups given cells, %d cells swapped" \
                $round $lo $hi $inside [llength $names] $low $high $over $stuck $inserted $swapped]
            if {!$inserted && !$swapped} {
                return
            }
        }
        detailed_placement
        estimate_parasitics -placement
        puts "clock_balance: fine rounds ran out, last changes legalized"
    }

    # After the last repair: each fine cell's group moved toward the middle
    # by swaps of threshold flavour alone (the same footprint, so nothing
    # moves), from the fastest to the slowest: SL, L, R
    proc fine_vt_trim {names low high} {
        variable fine_groups
        set mid [expr {($low + $high) / 2.0}]
        set order {SL L R}
        for {set round 0} {$round < 4} {incr round} {
            estimate_parasitics -placement
            set lo 1e9
            set hi 0
            set inside 0
            set arrival [dict create]
            foreach name $names {
                set iterm [clock_pin $name]
                set a [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
                dict set arrival $name $a
                set lo [expr {min($lo, $a)}]
                set hi [expr {max($hi, $a)}]
                if {$a >= $low && $a <= $high} { incr inside }
            }
            set swapped 0
            dict for {buffer members} $fine_groups {
                set inst [[block] findInst $buffer]
                if {$inst eq "NULL"} continue
                set sum 0.0
                foreach name $members { set sum [expr {$sum + [dict get $arrival $name]}] }
                set dev [expr {$sum / [llength $members] - $mid}]
                if {abs($dev) <= 1.5} continue
                set cell [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} continue
                set index [lsearch $order $flavour]
                set next [expr {$dev > 0 ? $index - 1 : $index + 1}]
                if {$next < 0 || $next > 2} continue
                replace_cell [get_cells $buffer] [lindex [get_lib_cells */$stem[lindex $order $next]] 0]
                incr swapped
            }
            puts [format "clock_balance: trim round %d, port registers %.1f to %.1f ps, %d of %d in %.1f to %.1f, %d cells swapped" \
                $round $lo $hi $inside [llength $names] $low $high $swapped]
            if {!$swapped} {
                return
            }
        }
    }

    # Registers and SRAMs of one clock and their late arrivals
    proc sink_arrivals {clock_name} {
        set result {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} {
                set iterm [$inst findITerm clk]
            } elseif {[is_register $inst] && ![string match ICG* [$master getName]]} {
                set iterm [$inst findITerm CLK]
            } else {
                continue
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set clocks [get_property $pin clocks]
            if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $clock_name} continue
            lappend result [list [$inst getName] [get_property $pin arrival_max_rise]]
        }
        return $result
    }

    # Clock pins of registers and SRAMs: the tree's sinks
    proc is_sink {iterm} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            return [expr {[[$iterm getMTerm] getName] eq "clk"}]
        }
        return [expr {[is_register $inst] && ![string match ICG* [$master getName]] \
            && [[$iterm getMTerm] getName] eq "CLK"}]
    }

    # Nets driven by the tree's buffers, inverters and clock gates on a net
    proc child_nets {net} {
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![regexp {^(BUF|INV|ICG)} $master]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend children [$out getNet]
                }
            }
        }
        return $children
    }

    # Latest sink arrival below each net of the tree
    proc subtree_latest {net latest_name} {
        upvar 1 $latest_name latest
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_sink $iterm]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
            }
        }
        foreach child [child_nets $net] {
            set worst [expr {max($worst, [subtree_latest $child latest])}]
        }
        dict set latest [$net getName] $worst
        return $worst
    }

    # The tree builder leaves some gated branches 300 ps early, and the
    # delay that we add at the fabric port registers leaves the rest of
    # fab_clk early too. Each round puts one buffer ahead of the highest
    # nets whose whole subtree is early, until every sink lies within the
    # window below the target.
    # With sized set, the delay cell is chosen by what it drives, so that
    # one step stays near that of a BUFx4 ahead of a few registers: a BUFx4
    # ahead of a net of tree buffers gave 65 to 73 ps on core_clk
    # (runs/s3_core_tree.rst, attempt A).
    proc tree_delay_cell {loads} {
        variable delay_cell
        foreach load $loads {
            set ref [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]
            if {[regexp {(BUF|INV|ICG)} $ref]} {
                return BUFx12f_ASAP7_75t_L
            }
        }
        if {[llength $loads] > 12} {
            return BUFx12f_ASAP7_75t_L
        } elseif {[llength $loads] > 4} {
            return BUFx8_ASAP7_75t_L
        }
        return $delay_cell
    }

    proc balance_tree {root_name target window {sized 0}} {
        variable delay_cell
        set root [[block] findNet $root_name]
        for {set round 0} {$round < 24} {incr round} {
            estimate_parasitics -placement
            set latest [dict create]
            subtree_latest $root latest
            set floor [expr {$target - $window}]
            set short {}
            set queue [list $root]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                set loads {}
                set early {}
                set fixed 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    lappend loads $pin
                    if {[[$iterm getInst] isDoNotTouch]} {
                        set fixed 1
                    }
                    if {[is_sink $iterm] && [get_property $pin arrival_max_rise] < $floor} {
                        lappend early $pin
                    }
                }
                # A clock gate's own buffer takes no buffer ahead of it.
                if {$net ne $root && !$fixed && [dict get $latest [$net getName]] < $floor} {
                    lappend short [list [$net getName] $loads]
                    continue
                }
                if {[llength $early]} {
                    lappend short [list [$net getName] $early]
                }
                lappend queue {*}[child_nets $net]
            }
            puts [format "clock_balance: %s round %d, latest %.1f ps, %d nets below %.1f ps" \
                $root_name $round [dict get $latest $root_name] [llength $short] $floor]
            if {![llength $short]} {
                return
            }
            set index 0
            foreach entry $short {
                lassign $entry net loads
                set cell [expr {$sized ? [tree_delay_cell $loads] : $delay_cell}]
                insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
                    -buffer_name tree_delay_${root_name}_${round}_$index -net_name tree_delay_${root_name}_${round}_$index
                incr index
            }
        }
        error "clock_balance: $root_name tree not balanced after 24 rounds"
    }
}

