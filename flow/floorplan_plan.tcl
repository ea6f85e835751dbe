# vc1_vlc floorplan rules, shared by the sizing, macro, spare and check scripts

namespace eval vc1_plan {
    variable aspect 1.25
    variable target_utilization 0.47
    # The core set at RTL freeze (8,857 um2 of cells at 47%). The die that it
    # gives is a locked limit, so later RTL changes raise the utilization
    # instead of the core.
    variable frozen_core {181.602 145.260}
    variable halo 2.0
    # The core is whole rows and sites. SRAMs sit on multiples of the M4
    # pitch, so their pins (M4, left edge) land on tracks, and the core's
    # lower left corner is on both grids.
    variable grid_y 0.27
    variable grid_x 0.054
    variable track_y 0.048
    variable die_margin 2.16
    # q_ and f_ pins: four M4 tracks apart
    variable edge_pin_pitch 0.192
    # south pins: eight M5 tracks apart
    variable south_pin_pitch 0.384

    variable coef_master fakeram7_64x256
    variable fifo_master fakeram7_128x64
    variable plane_master fakeram7_256x32

    proc snap_down {value step} {
        return [expr {floor($value / $step + 1e-9) * $step}]
    }

    proc snap_up {value step} {
        return [expr {ceil($value / $step - 1e-9) * $step}]
    }

    # Macro sites for a core {x0 y0 x1 y1} in microns. sizes maps each SRAM
    # master to {width height}. Each site is {kind index x y width height
    # orient}, where x y is the lower left corner of the placed outline.
    # Coefficient SRAMs sit flush at the north-west and south-west corners,
    # mirrored so their pins face east. The FIFO SRAM sits flush on the east
    # edge just north of the f_ pins, unmirrored so its pins face west. The
    # plane SRAMs form four back-to-back pairs flush with the north edge,
    # with the five gaps between the coefficient SRAMs, the pairs and the
    # FIFO SRAM of equal width.
    proc macro_sites {core sizes} {
        variable coef_master
        variable fifo_master
        variable plane_master
        variable halo
        lassign $core x0 y0 x1 y1
        lassign [dict get $sizes $coef_master] coef_w coef_h
        lassign [dict get $sizes $fifo_master] fifo_w fifo_h
        lassign [dict get $sizes $plane_master] plane_w plane_h
        set y_mid [expr {($y0 + $y1) / 2.0}]
        set sites {}

        variable track_y
        set north [snap_down [expr {$y1 - $coef_h}] $track_y]
        lappend sites [list coef 0 $x0 $north $coef_w $coef_h MY]
        lappend sites [list coef 1 $x0 $y0 $coef_w $coef_h MY]

        set fifo_x [expr {$x1 - $fifo_w}]
        set fifo_y [snap_up [expr {$y_mid + [f_band_half_height] + 2 * $halo}] $track_y]
        lappend sites [list fifo 0 $fifo_x $fifo_y $fifo_w $fifo_h R0]

        set free [expr {$fifo_x - ($x0 + $coef_w) - 8 * $plane_w}]
        set gap [expr {$free / 5.0}]
        set plane_y [snap_down [expr {$y1 - $plane_h}] $track_y]
        for {set pair 0} {$pair < 4} {incr pair} {
            set left [expr {$x0 + $coef_w + ($pair + 1) * $gap + $pair * 2 * $plane_w}]
            set left [snap_down $left $track_y]
            lappend sites [list plane [expr {2 * $pair}] $left $plane_y $plane_w $plane_h R0]
            lappend sites [list plane [expr {2 * $pair + 1}] [expr {$left + $plane_w}] $plane_y $plane_w $plane_h MY]
        }
        return $sites
    }

    # half the height of the f_ pin band, centred on the east edge
    proc f_band_half_height {} {
        variable edge_pin_pitch
        return [expr {77 * $edge_pin_pitch / 2.0}]
    }

    # gap between neighbouring plane pairs for a site list
    proc plane_gap {sites} {
        set lefts {}
        foreach site $sites {
            lassign $site kind index x y w h orient
            if {$kind eq "plane" && $index % 2 == 0} {
                lappend lefts [list $x $w]
            }
        }
        set lefts [lsort -real -index 0 $lefts]
        lassign [lindex $lefts 0] first width
        lassign [lindex $lefts 1] second
        return [expr {$second - $first - 2 * $width}]
    }

    # area of the union of rectangles {x0 y0 x1 y1}, each clipped to core
    proc union_area {rects core} {
        lassign $core cx0 cy0 cx1 cy1
        set clipped {}
        set xs {}
        set ys {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set x0 [expr {max($x0, $cx0)}]
            set y0 [expr {max($y0, $cy0)}]
            set x1 [expr {min($x1, $cx1)}]
            set y1 [expr {min($y1, $cy1)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        set xs [lsort -real -unique $xs]
        set ys [lsort -real -unique $ys]
        set area 0.0
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set xa [lindex $xs $i]
            set xb [lindex $xs [expr {$i + 1}]]
            set xm [expr {($xa + $xb) / 2.0}]
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set ya [lindex $ys $j]
                set yb [lindex $ys [expr {$j + 1}]]
                set ym [expr {($ya + $yb) / 2.0}]
                foreach rect $clipped {
                    lassign $rect x0 y0 x1 y1
                    if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
                        set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                        break
                    }
                }
            }
        }
        return $area
    }

    # SRAM outlines grown by the halo, for union_area
    proc keepout_rects {outlines} {
        variable halo
        set rects {}
        foreach outline $outlines {
            lassign $outline x0 y0 x1 y1
            lappend rects [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        }
        return $rects
    }

    proc site_outlines {sites} {
        set outlines {}
        foreach site $sites {
            lassign $site kind index x y w h
            lappend outlines [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
        }
        return $outlines
    }

    # Core and die for a standard-cell area: the core is 1.25 wide to 1
    # tall, and the cells take the target share of the core left after the
    # SRAMs and their halos. With frozen_core set, that core is kept and
    # only the share is computed. Returns {die core utilization blocked}.
    proc size_core {cell_area sizes} {
        variable aspect
        variable target_utilization
        variable grid_x
        variable grid_y
        variable die_margin
        variable frozen_core
        if {[llength $frozen_core]} {
            lassign $frozen_core width height
            set core [list $die_margin $die_margin [expr {$die_margin + $width}] [expr {$die_margin + $height}]]
            set sites [macro_sites $core $sizes]
            set blocked [union_area [keepout_rects [site_outlines $sites]] $core]
            set utilization [expr {$cell_area / ($width * $height - $blocked)}]
            set die [list 0 0 [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}]]
            return [list $die $core $utilization $blocked]
        }
        set blocked 0.0
        set best {}
        for {set pass 0} {$pass < 4} {incr pass} {
            set area [expr {$cell_area / $target_utilization + $blocked}]
            set middle [snap_down [expr {sqrt($area / $aspect)}] $grid_y]
            set best {}
            foreach step {-2 -1 0 1 2 3} {
                set height [expr {$middle + $step * $grid_y}]
                set width [expr {round($height * $aspect / $grid_x) * $grid_x}]
                set core [list $die_margin $die_margin [expr {$die_margin + $width}] [expr {$die_margin + $height}]]
                set sites [macro_sites $core $sizes]
                set keepout [union_area [keepout_rects [site_outlines $sites]] $core]
                set utilization [expr {$cell_area / ($width * $height - $keepout)}]
                set miss [expr {abs($utilization - $target_utilization)}]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    set best [list $miss $width $height $core $utilization $keepout]
                }
            }
            lassign $best miss width height core utilization blocked
        }
        set die [list 0 0 [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}]]
        return [list $die $core $utilization $blocked]
    }
}
