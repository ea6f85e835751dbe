# Scan chains by location (after global placement and the spare groups)

source [file join [file dirname [info script]] scan_util.tcl]

namespace eval vc1_stitch {
    variable band 5.4
    variable port_buffer BUFx4_ASAP7_75t_L

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # serpentine through bands of y, upward or downward
    proc snake {flops upward} {
        variable band
        set step [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set keyed {}
        foreach inst $flops {
            lassign [centre $inst] x y
            set row [expr {$y / $step}]
            lappend keyed [list $row $x $inst]
        }
        set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
        if {!$upward} {
            set rows [lreverse $rows]
        }
        set order {}
        set eastward 1
        foreach row $rows {
            set members [lsearch -all -inline -index 0 -integer $keyed $row]
            set members [lsort -integer -index 1 $members]
            if {!$eastward} {
                set members [lreverse $members]
            }
            foreach entry $members {
                lappend order [lindex $entry 2]
            }
            set eastward [expr {!$eastward}]
        }
        return $order
    }

    # a strip of flops as a U: up its west half, down its east half, so the
    # chain starts and ends near the south edge
    proc u_order {flops} {
        set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
        set half [expr {[llength $sorted] / 2}]
        set west [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
        set east [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
        return [concat [snake $west 1] [snake $east 0]]
    }

    # Flops behind one clock gate follow each other in the chain. Stitched
    # by location alone, half the links joined two gated branches, and the
    # skew between branches cost a hold buffer on 4,132 of 12,471 scan
    # inputs. Each gate's flops keep their order along the path, and the
    # groups follow the mean position of their members.
    proc by_gate {order} {
        set position 0
        set members [dict create]
        set sum [dict create]
        foreach inst $order {
            set gate [[[$inst findITerm CLK] getNet] getName]
            dict lappend members $gate $inst
            dict incr sum $gate $position
            incr position
        }
        set keyed {}
        dict for {gate insts} $members {
            lappend keyed [list [expr {double([dict get $sum $gate]) / [llength $insts]}] $gate]
        }
        set grouped {}
        foreach entry [lsort -real -index 0 $keyed] {
            lappend grouped {*}[dict get $members [lindex $entry 1]]
        }
        return $grouped
    }

    # flops of a domain in count vertical strips, one chain each
    proc strips {flops count} {
        set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
        set total [llength $sorted]
        set chains {}
        for {set i 0} {$i < $count} {incr i} {
            set first [expr {$i * $total / $count}]
            set last [expr {($i + 1) * $total / $count - 1}]
            lappend chains [by_gate [u_order [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]]]
        }
        return $chains
    }

    # put each synchronizer's first flop right ahead of its second, so it
    # feeds only that flop and never ends a chain
    proc keep_pairs {chains pairs} {
        foreach pair $pairs {
            lassign $pair first second
            set chains [lmap chain $chains {
                set at [lsearch -exact $chain $first]
                if {$at >= 0} {
                    set chain [lreplace $chain $at $at]
                }
                set chain
            }]
            set placed 0
            set chains [lmap chain $chains {
                set at [lsearch -exact $chain $second]
                if {$at >= 0} {
                    set chain [linsert $chain $at $first]
                    set placed 1
                }
                set chain
            }]
            if {!$placed} {
                error "scan_stitch: second stage [$second getName] is in no chain"
            }
        }
        return $chains
    }

    proc output_net {inst index position} {
        set iterm [$inst findITerm QN]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "scan_chain${index}_$position"]
            $iterm connect $net
        }
        return $net
    }

    # drive scan_out[index] from net through the port's buffer, adding one
    # where the port has none; the tie that held it low goes
    proc drive_output {index net} {
        variable port_buffer
        set block [ord::get_db_block]
        set bterm [$block findBTerm "scan_out\[$index\]"]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port scan_out\[$index\]"
        }
        set old [$bterm getNet]
        set driver [vc1_scan::driver_iterm $old]
        set ties {}
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            # the port gets a buffer of its own, so that no flop drives the pin
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
                "scan_out_buffer_$index"]
            set port_net [odb::dbNet_create $block "scan_out_buffer_${index}_out"]
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            set box [$bterm getBBox]
            set core [$block getCoreArea]
            set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
            set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    lappend ties $inst
                }
            }
            odb::dbNet_destroy $old
            foreach inst $ties {
                odb::dbInst_destroy $inst
            }
        }
    }

    proc run {} {
        set block [ord::get_db_block]
        set scan_en [vc1_scan::port_inside_net scan_en]
        set flops [vc1_scan::scan_flops]
        foreach inst [$block getInsts] {
            if {[string match DFF* [[$inst getMaster] getName]]} {
                error "scan_stitch: [$inst getName] is no scan flop"
            }
        }

        # domains
        set by_domain {}
        foreach inst $flops {
            set domain [vc1_scan::flop_domain $inst]
            if {![dict exists $vc1_scan::chains_of_domain $domain]} {
                error "scan_stitch: [$inst getName] is clocked from '$domain'"
            }
            dict lappend by_domain $domain $inst
        }

        # order
        set chains [lrepeat $vc1_scan::chain_count {}]
        dict for {domain indices} $vc1_scan::chains_of_domain {
            if {![dict exists $by_domain $domain]} {
                error "scan_stitch: no flops on $domain"
            }
            set parts [strips [dict get $by_domain $domain] [llength $indices]]
            foreach index $indices part $parts {
                lset chains $index $part
            }
        }
        set pairs [vc1_scan::sync_pairs $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
        set chains [keep_pairs $chains $pairs]

        # connect
        for {set index 0} {$index < $vc1_scan::chain_count} {incr index} {
            set chain [lindex $chains $index]
            set previous [vc1_scan::port_inside_net "scan_in\[$index\]"]
            set position 0
            foreach inst $chain {
                foreach pin {SI SE} net [list $previous $scan_en] {
                    set iterm [$inst findITerm $pin]
                    if {[$iterm getNet] ne "NULL"} {
                        $iterm disconnect
                    }
                    $iterm connect $net
                }
                set previous [output_net $inst $index $position]
                incr position
            }
            drive_output $index $previous
            set first [lindex $chain 0]
            set last [lindex $chain end]
            puts [format "scan_stitch: chain %d: %5d flops on %s, %s to %s" $index [llength $chain] \
                [vc1_scan::flop_domain $first] [$first getName] [$last getName]]
        }
        puts "scan_stitch: [llength $flops] flops in $vc1_scan::chain_count chains, [llength $pairs] synchronizers kept in order"
    }
}

vc1_stitch::run
