# Detailed routing in two steps (make flow-route-first, then make flow-route),
# so that a route longer than one working session can stop between them and
# go on from the first step's database. ROUTE_STEP picks the step:
#
#   first  5_1_grt.odb; the router's first ROUTE_FIRST_PASSES passes
#          (-droute_end_iter counts from 0, so it is given one less);
#          5_2_route_first.odb, with the markers left in
#          5_2_route_first_drc.rpt
#   rest   5_2_route_first.odb; the router again, on the wires that the first
#          step left, until no violation or its last pass; then the stock
#          step's antenna repair; 5_2_route.odb, which the stock fill step
#          reads
#
# The router's arguments are the stock step's (scripts/detail_route.tcl of
# the flow), with a marker report after each pass; the asap7 platform sets
# none of the optional ones. The router keeps no state between the steps
# but the database: the rest step starts its schedule from the first pass,
# on the first step's wires and markers. It reads the global route's guides
# from route.guide when the database holds none. Errors are FLW-0911 to
# FLW-0915.

source $::env(SCRIPTS_DIR)/load.tcl

if { ![info exists ::env(ROUTE_STEP)] || [lsearch -exact {first rest} $::env(ROUTE_STEP)] < 0 } {
  utl::error FLW 911 "route_split: ROUTE_STEP must be first or rest"
}
set route_step $::env(ROUTE_STEP)
set results $::env(RESULTS_DIR)

if { $route_step == "first" } {
  if { ![info exists ::env(ROUTE_FIRST_PASSES)] || ![string is integer -strict $::env(ROUTE_FIRST_PASSES)] \
         || $::env(ROUTE_FIRST_PASSES) < 1 } {
    utl::error FLW 912 "route_split: ROUTE_FIRST_PASSES must be a positive integer"
  }
  set first_passes $::env(ROUTE_FIRST_PASSES)
  utl::set_metrics_stage "detailedroute_first__{}"
  load_design 5_1_grt.odb 5_1_grt.sdc
  if { ![grt::have_routes] } {
    utl::error FLW 913 "route_split: 5_1_grt.odb holds no global route"
  }
  set drc_report $::env(REPORTS_DIR)/5_2_route_first_drc.rpt
} else {
  utl::set_metrics_stage "detailedroute_rest__{}"
  load_design 5_2_route_first.odb 5_1_grt.sdc
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if { [llength [$net getGuides]] > 0 } {
      incr guided
    }
  }
  if { $guided == 0 } {
    if { ![file exists $results/route.guide] } {
      utl::error FLW 914 "route_split: 5_2_route_first.odb holds no guides and $results/route.guide is missing"
    }
    log_cmd read_guides $results/route.guide
  }
  puts "route_split: $guided nets held guides in 5_2_route_first.odb"
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if { $route_step == "first" } {
  append additional_args " -droute_end_iter [expr {$first_passes - 1}]"
} else {
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}
append additional_args " -verbose 1 -drc_report_iter_step 1"

set all_args [concat [list -output_drc $drc_report -output_maze $results/maze.log] $additional_args]
log_cmd detailed_route {*}$all_args

if { $route_step == "first" } {
  orfs_write_db $results/5_2_route_first.odb
  if { ![file exists $results/5_2_route_first.odb] } {
    utl::error FLW 915 "route_split: 5_2_route_first.odb was not written"
  }
  exit
}

# the stock step from here on
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set repair_antennas_iters 1
  if { [repair_antennas] } {
    detailed_route {*}$all_args
  }
  while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$all_args
    incr repair_antennas_iters
  }
} else {
  utl::metric_int "antenna_diodes_count" -1
}

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

report_design_area

orfs_write_db $results/5_2_route.odb
