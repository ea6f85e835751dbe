# Well taps and end caps (TAPCELL_TCL)

# Taps every 25 um keep each cell within the 30 um limit, and the end caps
# are taps too, so the short rows in the SRAM channels get one at each end.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows left without a tap
set bare 0
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
        puts "tapcell: row [$row getName] has no tap"
    }
}
if {$bare} {
    error "tapcell: $bare rows without a tap"
}
