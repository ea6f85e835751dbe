# Clock domains, port nets and synchronizers, shared by the scan, spare and check scripts

namespace eval vc1_scan {
    variable chain_count 8
    # chains 0 to 6 take the core_clk flops, chain 7 the fab_clk flops
    # (constraints/test.sdc times each chain's ports against its clock)
    variable chains_of_domain {core_clk {0 1 2 3 4 5 6} fab_clk {7}}
    variable domain_of_net {}

    proc block {} {
        return [ord::get_db_block]
    }

    proc is_scan_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    proc scan_flops {} {
        set flops {}
        foreach inst [[block] getInsts] {
            if {[is_scan_flop $inst]} {
                lappend flops $inst
            }
        }
        return $flops
    }

    proc driver_iterm {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    proc input_bterm {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        return NULL
    }

    # The clock port whose clock reaches this net in the functional mode:
    # back through buffers, inverters and clock gates to a port, or to a
    # clock mux (AO22) whose functional input (A1) leads to a port.
    proc clock_domain {net} {
        variable domain_of_net
        if {$net eq "NULL"} {
            return ""
        }
        set key [$net getName]
        if {[dict exists $domain_of_net $key]} {
            return [dict get $domain_of_net $key]
        }
        set domain ""
        set bterm [input_bterm $net]
        if {$bterm ne "NULL"} {
            set domain [$bterm getName]
        } else {
            set driver [driver_iterm $net]
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[string match AO22* $master]} {
                    set domain [clock_domain [[$inst findITerm A1] getNet]]
                } elseif {[string match ICG* $master]} {
                    set domain [clock_domain [[$inst findITerm CLK] getNet]]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set domain [clock_domain [[$inst findITerm A] getNet]]
                }
            }
        }
        dict set domain_of_net $key $domain
        return $domain
    }

    proc flop_domain {inst} {
        return [clock_domain [[$inst findITerm CLK] getNet]]
    }

    # root clock net of a domain: the clock mux output fed by the port
    proc domain_root {port_name} {
        set bterm [[block] findBTerm $port_name]
        if {$bterm eq "NULL"} {
            error "no port $port_name"
        }
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match AO22* $master] && [[$iterm getMTerm] getName] eq "A1"} {
                        return [[$inst findITerm Y] getNet]
                    }
                    if {[regexp {^(BUF|HB)} $master]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
        }
        error "no clock mux behind port $port_name"
    }

    # the net that an input port drives inside the block, past its buffer
    proc port_inside_net {port_name} {
        set bterm [[block] findBTerm $port_name]
        if {$bterm eq "NULL"} {
            error "no port $port_name"
        }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm Y] getNet]
            }
        }
        return $net
    }

    # hierarchical paths of every sync_cell instance, from the synthesized netlist
    proc sync_cell_paths {netlist top} {
        set handle [open $netlist r]
        set text [read $handle]
        close $handle
        set children {}
        set module ""
        foreach line [split $text "\n"] {
            if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
                set module $name
                dict set children $module {}
            } elseif {$module ne "" && [regexp {^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
                dict lappend children $module [list $type [string trimleft $name \\]]
            }
        }
        set paths {}
        set stack [list [list $top ""]]
        while {[llength $stack]} {
            lassign [lindex $stack end] module prefix
            set stack [lrange $stack 0 end-1]
            foreach child [dict get $children $module] {
                lassign $child type name
                if {![dict exists $children $type]} continue
                set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
                if {$type eq "sync_cell"} {
                    lappend paths $path
                } else {
                    lappend stack [list $type $path]
                }
            }
        }
        return $paths
    }

    proc plain_name {name} {
        return [string map {\\ {}} $name]
    }

    # {first second} flop pairs of each synchronizer. The first stage is the
    # flop whose output feeds the other's data input.
    proc sync_pairs {netlist top} {
        set prefixes [sync_cell_paths $netlist $top]
        set members {}
        foreach inst [scan_flops] {
            set name [plain_name [$inst getName]]
            foreach prefix $prefixes {
                if {[string first "$prefix/" $name] == 0 && [string first / $name [string length "$prefix/"]] < 0} {
                    dict lappend members $prefix $inst
                }
            }
        }
        set pairs {}
        foreach prefix $prefixes {
            if {![dict exists $members $prefix] || [llength [dict get $members $prefix]] != 2} {
                error "synchronizer $prefix does not hold two flops"
            }
            lassign [dict get $members $prefix] one two
            if {[feeds $one $two]} {
                lappend pairs [list $one $two]
            } elseif {[feeds $two $one]} {
                lappend pairs [list $two $one]
            } else {
                error "synchronizer $prefix: no flop feeds the other"
            }
        }
        return $pairs
    }

    # whether the output of flop from reaches the D pin of flop to through
    # buffers and inverters
    proc feeds {from to} {
        set net [[$to findITerm D] getNet]
        for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} {
                return 0
            }
            set inst [$driver getInst]
            if {$inst eq $from} {
                return 1
            }
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                return 0
            }
            set net [[$inst findITerm A] getNet]
        }
        return 0
    }
}
