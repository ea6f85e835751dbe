# After global routing: supply pins of the repair's new cells, then slack of
# each corner and cell area, to judge the run before detailed routing
# (POST_GLOBAL_ROUTE_TCL)

# The router's timing repair adds hold buffers whose supply pins are on no
# net until the final report's global_connect; sign-off's grid check failed
# 580 such pins on the global-route database.
source [file join [file dirname [info script]] supply.tcl]

proc post_grt_worst {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts "post_grt: $scene setup WNS [post_grt_worst max $scene] ps, hold WNS [post_grt_worst min $scene] ps"
}
puts [format "post_grt: setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area
