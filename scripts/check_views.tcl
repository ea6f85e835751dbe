# Read-back of the hand-off views, one session a role and corner (flow.mk: views-check)

set out $::env(VIEWS_OUT)
set role $::env(CHECK_ROLE)
set work [file join $out check]
file mkdir $work
set failures 0

# Tolerances, ps. The model's two clock-to-output arcs of a port lie
# within a few ps of each other and up to 8 ps after the block's later
# transition, so outputs get the wider one.
set tolerance_output 10.0
set tolerance_input 5.0
set tolerance_slack 0.01

set corner_libraries {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
set outputs {q_tready f_tvalid f_tlast f_tdata[0] f_tdata[63] f_tkeep[7] f_tdest[1]}
set inputs {q_tvalid q_tlast q_tdata[0] q_tdata[127] q_tuser[3] f_tready}

proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}

proc finish {what} {
    if {$::failures} {
        puts "check_views: $what: $::failures failed"
        exit 1
    }
    puts "check_views: $what: passed"
}

# runs a command, fails on an error or any warning it prints
proc quietly {what command} {
    utl::teeStringBegin
    set error [catch {uplevel 1 $command} message]
    set said [utl::teeStringEnd]
    if {$error} {
        fail "$what: $message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $said]
    if {$warnings} {
        fail "$what: $warnings warnings or errors, first: [lindex [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $said] 0]"
    }
    return [expr {!$error}]
}

proc read_corner_libraries {corner} {
    define_corners $corner
    foreach library [concat $::env([dict get $::corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $library
    }
}

proc path_end {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        error "no path for $args"
    }
    return [lindex $ends 0]
}

# Port figures at this session's corner: the latest and earliest
# clock-to-output arrival at each output, and for each input the latest
# arrival that meets setup and the earliest that meets hold, all counted
# from the clock's edge at its port.
proc port_figures {} {
    # A search through one port as the first query after the constraints
    # did not end within half an hour on this block; after a full update it
    # takes a moment.
    sta::worst_slack_cmd max
    set figures {}
    foreach port $::outputs {
        foreach side {max min} {
            set end [path_end -to [get_ports $port] -path_delay $side]
            set points [get_property $end points]
            dict set figures $port clock [get_name [get_property $end startpoint_clock]]
            dict set figures $port $side [get_property [lindex $points end] arrival]
        }
    }
    foreach port $::inputs {
        set end [path_end -through [get_ports $port] -path_delay max]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        dict set figures $port clock [get_name [get_property $end endpoint_clock]]
        dict set figures $port setup [expr {$arrival + [get_property $end slack]}]
        set end [path_end -through [get_ports $port] -path_delay min]
        set arrival [get_property [lindex [get_property $end points] 0] arrival]
        dict set figures $port hold [expr {$arrival - [get_property $end slack]}]
    }
    return $figures
}

# clocks and case analysis of a mode's constraints
proc check_mode {mode} {
    set expected [dict get {
        func {clocks {core_clk fab_clk} test_mode 0 scan_en 0}
        shift {clocks scan_clk test_mode 1 scan_en 1}
        capture {clocks scan_clk test_mode 1 scan_en 0}
    } $mode]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne [dict get $expected clocks]} {
        fail "$mode constraints create the clocks $clocks, not [dict get $expected clocks]"
    }
    foreach port {test_mode scan_en} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value ne [dict get $expected $port]} {
            fail "$mode constraints hold $port at '$value', not [dict get $expected $port]"
        }
    }
    puts [format "check_views: %s constraints at %s: clocks %s, worst setup %.2f ps, worst hold %.2f ps" \
        $mode $::env(VIEWS_CORNER) $clocks {*}[worst_slacks]]
}

# SPEF of a corner onto the loaded design: read cleanly, each of its nets
# annotated, and unannotated drivers only on outputs that drive nothing
# (spare gates, dummy clock loads, unused SRAM bits)
proc check_spef {corner routed} {
    set block [ord::get_db_block]
    set spef [file join $::out vc1_vlc_$corner.spef]
    quietly "read_spef vc1_vlc_$corner.spef" {read_spef $spef}
    set described [regexp -all -line {^\*D_NET } [read_text $spef]]
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set said [utl::teeStringEnd]
    regexp {Found (\d+) unannotated drivers} $said -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $said -> partial
    set loaded 0
    foreach line [split $said "\n"] {
        if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> name terminal]} continue
        set instance [$block findInst $name]
        set net [expr {$instance eq "NULL" ? "NULL" : [[$instance findITerm $terminal] getNet]}]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr loaded
            if {$loaded <= 5} {
                puts "check_views: unannotated driver with loads: $name/$terminal"
            }
        }
    }
    puts "check_views: $corner SPEF: $described nets for $routed routed in the database,\
        $unannotated drivers unannotated ($loaded with loads), $partial partially"
    if {$described != $routed} {
        fail "vc1_vlc_$corner.spef describes $described nets, the database routes $routed"
    }
    if {$loaded || $partial} {
        fail "vc1_vlc_$corner.spef leaves $loaded loaded drivers unannotated and $partial partially"
    }
}

proc worst_slacks {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# header of a Liberty file, plain or gzipped
proc liberty_nominal {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set head [read $channel 20000]
    close $channel
    set nominal {}
    foreach key {nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
            dict set nominal $key $value
        }
    }
    return $nominal
}

switch $role {
    files {
        set views {vc1_vlc.gds vc1_vlc.lef vc1_vlc.v}
        foreach corner {ss tt ff} {
            lappend views vc1_vlc_$corner.lib vc1_vlc_$corner.spef
        }
        foreach mode {func shift capture} {
            lappend views vc1_vlc_$mode.sdc
        }
        foreach view $views {
            set path [file join $out $view]
            if {![file exists $path] || [file size $path] == 0} {
                fail "$view is missing or empty"
            }
        }

        # the GDS is the flow's own stream, byte for byte
        set gds [file join $out vc1_vlc.gds]
        if {[file exists $gds] && [catch {exec cmp $gds $::env(VIEWS_GDS)} message]} {
            fail "vc1_vlc.gds differs from $::env(VIEWS_GDS): $message"
        }
        finish "[llength $views] view files and the GDS"
    }

    block {
        set corner $::env(VIEWS_CORNER)
        read_db $::env(VIEWS_DB)
        read_corner_libraries $corner
        set block [ord::get_db_block]

        # SPEF
        set routed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                incr routed
            }
        }
        check_spef $corner $routed

        # the functional constraints as handed off
        set ::clock_tree_built 1
        quietly "read_sdc vc1_vlc_func.sdc" {read_sdc [file join $out vc1_vlc_func.sdc]}
        check_mode func
        set slacks [worst_slacks]
        set derated [port_figures]
        report_checks -to [get_ports f_tvalid] -format full_clock_expanded

        # write_timing_model leaves out the derates, so the model is held
        # to the block's timing without them
        unset_timing_derate
        set figures [port_figures]
        report_checks -to [get_ports f_tvalid] -format full_clock_expanded

        # the layout's ports, for the LEF
        set die [$block getDieArea]
        set pins {}
        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set pins [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
        }
        set record [open [file join $work block_$corner.tcl] w]
        puts $record [list set block_figures $figures]
        puts $record [list set block_derated $derated]
        puts $record [list set block_routed $routed]
        puts $record [list set block_slacks $slacks]
        puts $record [list set block_die [list [$die dx] [$die dy]]]
        puts $record [list set block_pins $pins]
        close $record
        finish "$corner database with SPEF and functional constraints"
    }

    netlist {
        set corner $::env(VIEWS_CORNER)
        source [file join $work block_$corner.tcl]
        foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        read_corner_libraries $corner
        read_verilog [file join $out vc1_vlc.v]
        quietly "link_design vc1_vlc" {link_design vc1_vlc}
        check_spef $corner $block_routed

        # the netlist times as the database does
        set ::clock_tree_built 1
        quietly "read_sdc vc1_vlc_func.sdc" {read_sdc [file join $out vc1_vlc_func.sdc]}
        check_mode func
        foreach check {setup hold} block $block_slacks netlist [worst_slacks] {
            if {abs($netlist - $block) > $tolerance_slack} {
                fail "$corner worst $check slack of the netlist $netlist ps, of the database $block ps"
            }
        }
        finish "$corner netlist with SPEF and functional constraints"
    }

    model {
        set corner $::env(VIEWS_CORNER)
        source [file join $work block_$corner.tcl]

        # abstract LEF against the layout's die and ports
        read_lef $::env(TECH_LEF)
        quietly "read_lef vc1_vlc.lef" {read_lef [file join $out vc1_vlc.lef]}
        set master [[ord::get_db] findMaster vc1_vlc]
        if {$master eq "NULL"} {
            fail "vc1_vlc.lef has no macro vc1_vlc"
            finish "$corner views"
        }
        if {[list [$master getWidth] [$master getHeight]] ne $block_die} {
            fail "LEF size [$master getWidth] x [$master getHeight], the die is [join $block_die { x }] (database units)"
        }
        set pin_faults 0
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {![dict exists $block_pins $name]} {
                fail "LEF pin $name is no port of the layout"
                incr pin_faults
                continue
            }
            lassign [dict get $block_pins $name] type shapes
            if {$type in {POWER GROUND}} {
                if {[$mterm getSigType] ne $type || ![llength [$mterm getMPins]]} {
                    fail "LEF supply pin $name is not a $type pin with shapes"
                    incr pin_faults
                }
                continue
            }
            set drawn {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {[lsort $drawn] ne $shapes} {
                fail "LEF pin $name is drawn at $drawn, the layout has $shapes"
                incr pin_faults
            }
        }
        set missing [expr {[dict size $block_pins] - [llength [$master getMTerms]]}]
        if {$missing} {
            fail "LEF lacks $missing of the layout's [dict size $block_pins] ports"
        }
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend blocked [$layer getName]
            }
        }
        set blocked [lsort -unique $blocked]
        puts "check_views: LEF [$master getWidth] x [$master getHeight],\
            [llength [$master getMTerms]] pins ($pin_faults wrong), obstructions on $blocked"
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $blocked} {
                fail "LEF leaves $layer open over the block"
            }
        }

        # Liberty model of this corner beside the kit's cells, whose
        # buffers drive the top's ports
        read_corner_libraries $corner
        set liberty [file join $out vc1_vlc_$corner.lib]
        quietly "read_liberty $liberty" {read_liberty -corner $corner $liberty}
        set kit [liberty_nominal [lindex $::env([dict get $corner_libraries $corner]) 0]]
        set model [liberty_nominal $liberty]
        puts "check_views: $corner model nominal $model, kit $kit"
        dict for {key value} $kit {
            if {![dict exists $model $key] || abs([dict get $model $key] - $value) > 1e-6} {
                fail "vc1_vlc_$corner.lib is not of the $corner corner: $key [expr {[dict exists $model $key] ? [dict get $model $key] : {unset}}], the kit's $value"
            }
        }

        # one-instance top from the netlist view's port list
        set declarations {}
        set names {}
        foreach line [split [read_text [file join $out vc1_vlc.v]] "\n"] {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
                break
            }
        }
        set top [open [file join $work vc1_vlc_top.v] w]
        puts $top "module vc1_vlc_top ([join $names {, }]);"
        puts $top [join $declarations "\n"]
        puts $top "  vc1_vlc u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        puts $top "endmodule"
        close $top
        read_verilog [file join $work vc1_vlc_top.v]
        # only the block has a LEF here; the kit's cells serve as drivers
        suppress_message ORD 2056
        quietly "link_design vc1_vlc_top" {link_design vc1_vlc_top}
        if {[get_property [get_cells u_block] ref_name] ne "vc1_vlc"} {
            fail "the top's instance is linked to [get_property [get_cells u_block] ref_name]"
        }

        # the functional mode's clocks, drivers and loads from the handed-off
        # SDC, then port delays of 0 against each port's clock
        set constraints [open [file join $work vc1_vlc_top.sdc] w]
        foreach line [split [read_text [file join $out vc1_vlc_func.sdc]] "\n"] {
            if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load) } $line]} {
                puts $constraints $line
            }
        }
        foreach port $outputs {
            puts $constraints "set_output_delay 0 -clock [dict get $block_figures $port clock] \[get_ports {$port}\]"
        }
        foreach port $inputs {
            puts $constraints "set_input_delay 0 -clock [dict get $block_figures $port clock] \[get_ports {$port}\]"
        }
        close $constraints
        quietly "read_sdc vc1_vlc_top.sdc" {read_sdc [file join $work vc1_vlc_top.sdc]}
        set figures [port_figures]

        # the model's arcs against the block's own timing; the derated
        # figures and the earliest clock-to-output are shown, not compared
        puts [format "check_views: %-3s %-12s %-6s %8s %8s %7s %6s %8s" $corner port figure block model off limit derated]
        set compared {
            outputs max tolerance_output
            inputs setup tolerance_input
            inputs hold tolerance_input
        }
        foreach {group figure limit_name} $compared {
            set limit [set $limit_name]
            foreach port [set $group] {
                set expected [dict get $block_figures $port $figure]
                set seen [dict get $figures $port $figure]
                set off [expr {$seen - $expected}]
                puts [format "check_views: %-3s %-12s %-6s %8.2f %8.2f %7.2f %6.1f %8.2f" $corner $port $figure \
                    $expected $seen $off $limit [dict get $block_derated $port $figure]]
                if {abs($off) > $limit} {
                    fail "$corner $port $figure: model $seen ps, block $expected ps"
                }
            }
        }
        foreach port $outputs {
            puts [format "check_views: %-3s %-12s %-6s %8.2f %8.2f %7.2f %6s %8.2f" $corner $port min \
                [dict get $block_figures $port min] [dict get $figures $port min] \
                [expr {[dict get $figures $port min] - [dict get $block_figures $port min]}] - \
                [dict get $block_derated $port min]]
        }
        finish "$corner LEF, Liberty model and one-instance top"
    }

    mode {
        set mode $::env(VIEWS_MODE)
        read_db $::env(VIEWS_DB)
        read_corner_libraries ss
        read_spef [file join $out vc1_vlc_ss.spef]
        set ::clock_tree_built 1
        quietly "read_sdc vc1_vlc_$mode.sdc" {read_sdc [file join $out vc1_vlc_$mode.sdc]}

        check_mode $mode
        finish "$mode constraints"
    }

    default {
        error "check_views: unknown role $role"
    }
}
