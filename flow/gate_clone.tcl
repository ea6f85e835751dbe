# Clock gate cloning by location, before the clock tree (sourced by pre_cts.tcl)
#
# Each clock_gate is an ICG and the buffer behind it. A gate with many
# registers behind it (the bitplane row buffers, 640 flops a plane; the scan
# unit's extract register, 768) needs a subtree of four levels below the
# gate, and the tree builder then delays every other branch to match, which
# set the core insertion delay to 480-580 ps at SS against 350 ps. Here each
# such gate is copied, with its buffer, once for every group of at most
# max_sinks registers; the groups are cut by recursive bisection of the
# registers' placed positions, and each copy is placed at its group's
# centre. The copies share the gate's clock, enable and test-enable nets, so
# the function is unchanged. The gate and its buffer are also sized up, to
# the fast-threshold flavours, since they sit on the longest branch.

namespace eval vc1_gates {
    if {![info exists max_sinks]} { variable max_sinks 40 }
    variable icg_master ICGx2_ASAP7_75t_SL
    variable buf_master BUFx6f_ASAP7_75t_SL

    proc block {} {
        return [ord::get_db_block]
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    proc iterm_point {iterm} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # split a list of {iterm x y} into groups of at most max entries, cutting
    # across the longer side at the point that keeps the groups' counts even
    proc bisect {items max} {
        set count [llength $items]
        if {$count <= $max} {
            return [list $items]
        }
        set groups [expr {($count + $max - 1) / $max}]
        set left_groups [expr {$groups / 2}]
        set left_count [expr {($count * $left_groups) / $groups}]
        set xs [lsort -integer [lmap item $items {lindex $item 1}]]
        set ys [lsort -integer [lmap item $items {lindex $item 2}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set index [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $index $items]
        set left [lrange $sorted 0 [expr {$left_count - 1}]]
        set right [lrange $sorted $left_count end]
        return [concat [bisect $left $max] [bisect $right $max]]
    }

    proc copy_inst {inst name master} {
        set copy [odb::dbInst_create [block] $master $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        return $copy
    }

    proc place_at {inst x y} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }

    proc clone_all {} {
        variable max_sinks
        variable icg_master
        variable buf_master
        set db [ord::get_db]
        set icg_type [$db findMaster $icg_master]
        set buf_type [$db findMaster $buf_master]
        set gates 0
        set copies 0
        set resized 0
        foreach icg [[block] getInsts] {
            if {![string match ICG* [[$icg getMaster] getName]]} continue
            set icg_net [output_net $icg]
            if {$icg_net eq "NULL"} continue
            set buffer NULL
            foreach iterm [$icg_net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "NULL" || [llength [$icg_net getITerms]] != 2} {
                error "gate_clone: [$icg getName] does not drive one buffer alone"
            }
            foreach inst [list $icg $buffer] type [list $icg_type $buf_type] {
                set keep [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster $type
                $inst setDoNotTouch $keep
                incr resized
            }
            incr gates
            set gated_net [output_net $buffer]
            set sinks {}
            foreach iterm [$gated_net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend sinks [concat [list $iterm] [iterm_point $iterm]]
            }
            if {[llength $sinks] <= $max_sinks} continue
            set groups [bisect $sinks $max_sinks]
            set number 0
            foreach group $groups {
                set sx 0
                set sy 0
                foreach item $group {
                    set sx [expr {$sx + [lindex $item 1]}]
                    set sy [expr {$sy + [lindex $item 2]}]
                }
                set cx [expr {$sx / [llength $group]}]
                set cy [expr {$sy / [llength $group]}]
                if {$number == 0} {
                    place_at $icg $cx $cy
                    place_at $buffer $cx $cy
                    incr number
                    continue
                }
                set icg_copy [copy_inst $icg "[$icg getName]_copy$number" $icg_type]
                set buffer_copy [odb::dbInst_create [block] $buf_type "[$buffer getName]_copy$number"]
                set mid_net [odb::dbNet_create [block] "[$icg_net getName]_copy$number"]
                set out_net [odb::dbNet_create [block] "[$gated_net getName]_copy$number"]
                $mid_net setSigType CLOCK
                $out_net setSigType CLOCK
                [$icg_copy findITerm GCLK] connect $mid_net
                [$buffer_copy findITerm A] connect $mid_net
                [$buffer_copy findITerm Y] connect $out_net
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $out_net
                }
                $icg_copy setDoNotTouch [$icg isDoNotTouch]
                $buffer_copy setDoNotTouch [$buffer isDoNotTouch]
                place_at $icg_copy $cx $cy
                place_at $buffer_copy $cx $cy
                incr number
                incr copies
            }
        }
        puts "gate_clone: $gates clock gates sized to $icg_master and $buf_master, $copies copies added for groups of at most $max_sinks registers"
    }
}

vc1_gates::clone_all
