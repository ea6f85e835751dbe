# Detailed routing in two steps (make flow-route-first, then make flow-route),
# so that a route longer than one working session can stop between them and
# go on from the first step's database. ROUTE_STEP picks the step:
#
#   first  5_1_grt.odb; the router's first ROUTE_FIRST_PASSES passes
#          (-droute_end_iter counts from 0, so it is given one less);
#          5_2_route_first.odb, with the markers left in
#          5_2_route_first_drc.rpt
#   rest   5_2_route_first.odb; the router started again in single steps:
#          the nets that the first step's markers name lose their wires,
#          one incremental pass routes them, and passes that rip up only
#          the nets of markers follow; 5_2_route.odb, for the stock fill
#          step. It stops (FLW-0919) if markers are left.
#
# Started on a routed database with its whole schedule, the router begins
# from the first pass, which rips up and routes every net again; on the
# first step's database after one pass it stopped at the start of that
# pass with DRT-1231 (a pin without access point) on pins whose wires from
# the first step touch the pin away from the access point that its pin
# access gives them. Routing the markers' nets with every other net held
# as special wiring did not converge after seven passes (run F11): the
# router does not judge corner spacing against special wiring, and a net
# whose jog comes from its neighbours cannot move them. In single steps
# every net stays the router's own; on run F11's first step (14 markers on
# 13 nets) the same steps, run by a script outside the repository, left 0
# violations after the incremental pass and three mode-0 passes (1,663,
# 57, 1 and 0), in 1 h 1 min at 14 threads, with no DRT-1231.
#
# The first step's arguments are the stock step's (scripts/detail_route.tcl
# of the flow), with a marker report after each pass; the asap7 platform
# sets none of the optional ones. The rest step does not repair antennas as
# the stock step does, since that starts the router on the whole routed
# database: it stops (FLW-0916) if check_antennas finds a violation. The
# asap7 platform's cells have no antenna values, and sign-off has no
# antenna check for them. Errors are FLW-0911 to FLW-0919.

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
} else {
  set first_report $::env(REPORTS_DIR)/5_2_route_first_drc.rpt
  if { ![file exists $first_report] } {
    utl::error FLW 914 "route_split: the first step's marker report $first_report is missing"
  }
  utl::set_metrics_stage "detailedroute_rest__{}"
  load_design 5_2_route_first.odb 5_1_grt.sdc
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
append additional_args " -verbose 1"

if { $route_step == "first" } {
  set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_2_route_first_drc.rpt \
    -output_maze $results/maze.log] $additional_args \
    [list -droute_end_iter [expr {$first_passes - 1}] -drc_report_iter_step 1]]
  log_cmd detailed_route {*}$all_args
  orfs_write_db $results/5_2_route_first.odb
  if { ![file exists $results/5_2_route_first.odb] } {
    utl::error FLW 915 "route_split: 5_2_route_first.odb was not written"
  }
  exit
}

# rest: the router started again on the first step's database in single
# steps (-single_step_dr), so that it does not begin its schedule from the
# first pass. The nets that the first step's markers name lose their wires
# and keep their guides; one incremental pass (ripup mode 3) routes them
# with every other net as the router's own routed net, whose rules it
# judges in full, then passes that rip up only the nets of markers (ripup
# mode 0), at most 14, with the stock schedule's worker size and costs.
# Each step's arguments: worker size in gcells, offset, maze end
# iteration, DRC cost, marker cost, fixed shape cost, marker decay, ripup
# mode, follow guides. A pass with no markers left does nothing.
source [file join [file dirname [info script]] eco_route.tcl]
set names [eco_route::marker_nets $first_report]
puts "route_split: the first step's markers name [llength $names] nets"
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 917 "route_split: $name of the first step's markers is not in the design"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set rest_report $::env(REPORTS_DIR)/5_2_route_rest_drc.rpt
file delete -force $rest_report
set all_args [concat [list -output_drc $rest_report -output_maze $results/maze.log] \
  $additional_args [list -single_step_dr]]
log_cmd detailed_route {*}$all_args
drt::step_dr 7 0 8 8 32 8 0.95 3 true
for { set pass 0 } { $pass < 14 } { incr pass } {
  drt::step_dr 7 [lindex {-3 -4 -5 -6 0 -1 -2} [expr { $pass % 7 }]] 8 8 32 8 0.95 0 false
}
drt::step_end
if { ![file exists $rest_report] } {
  utl::error FLW 918 "route_split: the router wrote no marker report $rest_report"
}
set stream [open $rest_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if { $markers } {
  utl::error FLW 919 "route_split: $markers markers left after the rest step, see $rest_report"
}

# the stock step repairs antennas here and starts the router on the whole
# database; the rest step stops instead if there is anything to repair
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set antenna_count [check_antennas]
  if { $antenna_count } {
    utl::error FLW 916 "route_split: check_antennas found $antenna_count antenna violations, which the rest step does not repair"
  }
}

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

report_design_area

orfs_write_db $results/5_2_route.odb
