# Buffer tree for scan_en (after the scan stitch)

# scan_en reaches every scan flop. Left to repair_design, its ten thousand
# loads get a chain of buffers some fifteen deep, so we cluster its loads
# by location and give each cluster a buffer, level by level.

source [file join [file dirname [info script]] scan_util.tcl]

namespace eval vc1_enable_tree {
    variable leaf_fanout 20
    variable branch_fanout 12
    variable leaf_buffer BUFx4_ASAP7_75t_L
    variable branch_buffer BUFx8_ASAP7_75t_L

    proc position {iterm} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # split {x y item} entries by halves along the longer side until each
    # part holds at most limit entries
    proc clusters {entries limit} {
        if {[llength $entries] <= $limit} {
            return [list $entries]
        }
        set xs [lmap entry $entries {lindex $entry 0}]
        set ys [lmap entry $entries {lindex $entry 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -index $axis $entries]
        set half [expr {[llength $sorted] / 2}]
        return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [clusters [lrange $sorted $half end] $limit]]
    }

    proc centroid {entries} {
        set x 0
        set y 0
        foreach entry $entries {
            incr x [lindex $entry 0]
            incr y [lindex $entry 1]
        }
        return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
    }

    # one buffer per cluster, driving the cluster's pins; returns the
    # buffers' input pins as new entries
    proc level {entries limit master_name depth} {
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "enable_tree: no master $master_name"
        }
        set inputs {}
        set index 0
        foreach cluster [clusters $entries $limit] {
            lassign [centroid $cluster] x y
            set name "scan_enable_tree_${depth}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_out"]
            [$buffer findITerm Y] connect $net
            foreach entry $cluster {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend inputs [list $x $y [$buffer findITerm A]]
            incr index
        }
        return $inputs
    }

    proc run {} {
        variable leaf_fanout
        variable branch_fanout
        variable leaf_buffer
        variable branch_buffer
        set root [vc1_scan::port_inside_net scan_en]
        set entries {}
        # Every load of the port goes under the tree, the clock gates' SE pins
        # and the SRAM wrappers' test inputs too. The functional constraints
        # hold scan_en low, so the flow's repair leaves the net alone; with
        # only the flops' SE pins here, 325 loads were left on the port at a
        # 3.5 ns edge.
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [position $iterm] x y
                lappend entries [list $x $y $iterm]
            }
        }
        set sinks [llength $entries]
        set depth 0
        set entries [level $entries $leaf_fanout $leaf_buffer $depth]
        set counts [list [llength $entries]]
        while {[llength $entries] > $branch_fanout} {
            incr depth
            set entries [level $entries $branch_fanout $branch_buffer $depth]
            lappend counts [llength $entries]
        }
        foreach entry $entries {
            set iterm [lindex $entry 2]
            $iterm connect $root
        }
        source [file join [file dirname [info script]] supply.tcl]
        puts "enable_tree: $sinks scan enable pins under [join [lreverse $counts] { + }] buffers"
    }
}

vc1_enable_tree::run
