# Detailed route, signals on met1 to met4, from the global route's database.
# The global route's guides are kept in that database.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_common.tcl
set_thread_count $::env(BACKEND_THREADS)

open_stage $build/6_1_global_route.odb
set block [ord::get_db_block]

set route_options [list -output_drc $build/6_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_options

# Long nets can break the antenna rule again once routed. Those nets are
# repaired in the engineering change stage, which routes the nets that it
# changes again anyway: each antenna round here was a detailed route of the
# whole block (40 minutes in route-7), and doing the rounds once, after the
# ECO's own changes, saves at least one of them.
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_route_antennas.rpt]
set routed [design_is_routed -verbose]
report_to $build/6_route.rpt {
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "routed [expr {$routed ? "yes" : "no"}]"
    report_design_area
}
# Router violations or open nets stop the flow. Antenna violations are
# counted here and repaired by the engineering change stage.
if {$violations || !$routed} {
    write_stage 6_route_failed
    fail "routing left $violations router violations and $antennas antenna violations (routed: $routed)"
}
if {$antennas} {
    puts "antenna violations left for the engineering change stage: $antennas"
}
# Timing of the routed database comes from the engineering change stage's
# extraction (6_eco_before.rpt).
write_stage 6_route
