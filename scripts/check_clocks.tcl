# Clock insertion delay, port register skew and clock slew of a routed vc1_vlc database

# Run with no CHECK_CORNER, this script runs itself once for each corner
# (and each mode where the slew is limited), since a session with several
# corners loaded mixes their clock latencies. Inputs, by environment:
#   CHECK_ODB        database (default build/orfs/results/asap7/vc1_vlc/base/6_final.odb)
#   CLOCK_LIMIT_PS   insertion delay limit at SS for core_clk and fab_clk (default 350)
#   PORT_WINDOW_PS   port registers at SS lie within this much under the limit (default 15)
#   PORT_SKEW_PS     port registers' spread about their mean (default 30)
#   CHECK_WORK       folder for the SPEF and the corner logs (default build/check_clocks)

set here [file dirname [file normalize [info script]]]
set project [file dirname $here]
source [file join $project flow clock_balance.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb [file normalize [setting CHECK_ODB [file join $project build orfs results asap7 vc1_vlc base 6_final.odb]]]
set limit [setting CLOCK_LIMIT_PS 350]
set port_window [setting PORT_WINDOW_PS 15]
set port_skew [setting PORT_SKEW_PS 30]
set work [file normalize [setting CHECK_WORK [file join $project build check_clocks]]]
set platform /opt/orfs/flow/platforms/asap7
set constraints [file join $project constraints]

# clock slew limit, if the constraints set one
proc clock_slew_limit {folder} {
    set limit ""
    foreach file [glob -nocomplain [file join $folder *.sdc]] {
        set handle [open $file r]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> rest] && [string match *-clock_path* $rest]} {
                foreach word $rest {
                    if {[string is double -strict $word]} {
                        set limit $word
                    }
                }
            }
        }
        close $handle
    }
    return $limit
}

# Corner session

proc read_corner {corner} {
    global platform
    set folder $platform/lib/NLDM
    foreach vt {L R SL} {
        foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
            read_liberty $folder/asap7sc7p5t_$file
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
        read_liberty $folder/$macro.lib
    }
}

# Clock network pins: from the clock ports through buffers, inverters,
# clock gates and the clock muxes to the registers' clock pins
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set queue {}
    foreach name {core_clk fab_clk scan_clk} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen [dict create]
    set pins {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} continue
            set passes [regexp {^(BUF|INV|ICG|AO22)} $master]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                set passes 0
            }
            if {!$passes} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                    lappend pins "[$inst getName]/[[$out getMTerm] getName]"
                }
            }
        }
    }
    return [lsort -unique $pins]
}

proc corner_session {} {
    global odb work constraints project limit port_skew
    set corner $::env(CHECK_CORNER)
    set mode $::env(SIGNOFF_MODE)
    read_corner $corner
    read_db $odb
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    set spef [file join $work vc1_vlc.spef]
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    set ::env(CONSTRAINTS_DIR) $constraints
    set ::clock_tree_built 1
    read_sdc [file join $constraints vc1_vlc.sdc]

    if {$mode eq "func"} {
        foreach clock {core_clk fab_clk} {
            set arrivals [vc1_clock::sink_arrivals $clock]
            set sorted [lsort -real -index 1 $arrivals]
            lassign [lindex $sorted 0] first_name first
            lassign [lindex $sorted end] last_name last
            puts [format "check_clocks: %s %s insertion %.1f to %.1f ps over %d sinks (latest %s)" \
                $corner $clock $first $last [llength $arrivals] $last_name]
        }
        set ports [vc1_clock::port_registers]
        set by_clock [dict create]
        foreach name $ports {
            set iterm [vc1_clock::clock_pin $name]
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            set clocks [get_property $pin clocks]
            if {![llength $clocks]} continue
            dict lappend by_clock [get_name [lindex $clocks 0]] [list $name [get_property $pin arrival_max_rise]]
        }
        dict for {clock entries} $by_clock {
            set sum 0.0
            foreach entry $entries {
                set sum [expr {$sum + [lindex $entry 1]}]
            }
            set mean [expr {$sum / [llength $entries]}]
            set worst_name ""
            set worst 0.0
            foreach entry $entries {
                set deviation [expr {abs([lindex $entry 1] - $mean)}]
                if {$deviation > $worst} {
                    set worst $deviation
                    set worst_name [lindex $entry 0]
                }
            }
            set sorted [lsort -real -index 1 $entries]
            lassign [lindex $sorted 0] first_name first
            lassign [lindex $sorted end] last_name last
            puts [format "check_clocks: %s %s ports %d registers, mean %.1f ps, widest %.1f ps from the mean (%s)" \
                $corner $clock [llength $entries] $mean $worst $worst_name]
            puts [format "check_clocks: %s %s ports %.1f to %.1f ps (earliest %s, latest %s)" \
                $corner $clock $first $last $first_name $last_name]
        }
    }

    set slew_limit [clock_slew_limit $constraints]
    if {$slew_limit ne ""} {
        set worst 0.0
        set worst_pin ""
        set over 0
        set pins [clock_network_pins]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        puts [format "check_clocks: %s %s slew worst %.1f ps at %s, %d of %d pins over %s" \
            $corner $mode $worst $worst_pin $over [llength $pins] $slew_limit]
    }
}

# Driver

proc run_corner {corner mode} {
    global work
    set log [file join $work ${corner}_$mode.log]
    set env_list [list CHECK_CORNER=$corner SIGNOFF_MODE=$mode]
    if {[catch {exec env {*}$env_list openroad -no_init -exit [info script] >$log 2>@1} message]} {
        puts "check_clocks: the $corner $mode session failed ($message), see $log"
    }
    set lines {}
    set handle [open $log r]
    foreach line [split [read $handle] "\n"] {
        if {[string match "check_clocks: *" $line]} {
            lappend lines $line
        }
    }
    close $handle
    return $lines
}

proc extract {} {
    global odb work platform
    set spef [file join $work vc1_vlc.spef]
    file delete -force $spef
    read_corner SS
    read_db $odb
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
}

if {[info exists ::env(CHECK_CORNER)]} {
    corner_session
    exit 0
}
if {[info exists ::env(CHECK_EXTRACT)]} {
    extract
    exit 0
}

if {![file exists $odb]} {
    error "check_clocks: $odb does not exist"
}
file mkdir $work
exec env CHECK_EXTRACT=1 openroad -no_init -exit [info script] >[file join $work extract.log] 2>@1

set failures {}
set insertion_clocks {}
set port_clocks {}
set port_low [expr {$limit - $port_window}]
puts [format "check_clocks: port registers at SS within %.1f to %.1f ps, every sink at SS at most %.1f ps" \
    $port_low $limit $limit]
set slew_limit [clock_slew_limit $constraints]
set sessions {{SS func} {TT func} {FF func}}
if {$slew_limit ne ""} {
    puts "check_clocks: the constraints limit clock slew to $slew_limit ps"
    foreach corner {SS TT FF} {
        foreach mode {shift capture} {
            lappend sessions [list $corner $mode]
        }
    }
} else {
    puts "check_clocks: the constraints set no clock slew limit, slew is not checked"
}

foreach session $sessions {
    lassign $session corner mode
    set lines [run_corner $corner $mode]
    if {![llength $lines]} {
        lappend failures "$corner $mode: no figures"
    }
    foreach line $lines {
        puts $line
        if {[regexp {^check_clocks: SS (\S+) insertion \S+ to (\S+) ps} $line -> clock last]} {
            lappend insertion_clocks $clock
            if {$last > $limit} {
                lappend failures "$clock insertion $last ps at SS over $limit ps"
            }
        }
        if {[regexp {^check_clocks: (\S+) (\S+) ports \d+ registers, mean (\S+) ps, widest (\S+) ps} $line -> corner clock mean widest]} {
            if {$widest > $port_skew} {
                lappend failures "$clock port registers $widest ps from their mean at $corner, over $port_skew ps"
            }
            if {$corner eq "SS" && $mean > $limit} {
                lappend failures "$clock port registers at $mean ps at SS, over $limit ps"
            }
        }
        if {[regexp {^check_clocks: SS (\S+) ports (\S+) to (\S+) ps} $line -> clock first last]} {
            lappend port_clocks $clock
            if {$first < $port_low || $last > $limit} {
                lappend failures "$clock port registers $first to $last ps at SS, outside $port_low to $limit ps"
            }
        }
        if {[regexp {^check_clocks: (\S+) (\S+) slew .*, (\d+) of \d+ pins over} $line -> corner mode over] && $over > 0} {
            lappend failures "$over clock pins over the slew limit at $corner in $mode"
        }
    }
}

foreach clock {core_clk fab_clk} {
    if {$clock ni $insertion_clocks} {
        lappend failures "no insertion figures for $clock at SS"
    }
    if {$clock ni $port_clocks} {
        lappend failures "no port register figures for $clock at SS"
    }
}

foreach failure $failures {
    puts "check_clocks: FAIL $failure"
}
if {[llength $failures]} {
    puts "check_clocks: FAILED"
    exit 1
}
puts "check_clocks: PASSED"
