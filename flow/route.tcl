# Global route, antenna repair and detailed route, signals on met1 to met4
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(BACKEND_THREADS)

open_stage $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
repair_setup

set block [ord::get_db_block]

proc legalize {report} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose -report_file_name $report
}

proc report_summary {title} {
    puts "== $title"
    foreach scene {ss ff} {
        puts [format "%s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Late arrival at the registers and SRAM pins, by clock
proc report_insertion {} {
    set latencies [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        foreach clock [get_property $pin clocks] {
            dict lappend latencies [get_property $clock name] [get_property $pin arrival_max_rise]
        }
    }
    dict for {clock values} $latencies {
        set values [lsort -real $values]
        puts [format "clock %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $clock \
            [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}

# Overflow left after a global route, from the router's final congestion table
proc overflow {log} {
    set total ""
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
            set total $count
        }
    }
    if {$total eq ""} {
        fail "no congestion report from the global router"
    }
    return $total
}

proc route_globally {report args} {
    utl::teeStringBegin
    global_route -verbose -allow_congestion -congestion_report_file $report {*}$args
    set count [overflow [utl::teeStringEnd]]
    if {$count} {
        write_stage 6_1_congested
        fail "global route leaves $count overflow, see $report and 6_1_congested.odb"
    }
}

# Global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally $build/6_1_congestion.rpt -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

# Timing repair keeps the electrical repair's buffers, and a second
# electrical pass follows it: in route-4, buffers that setup repair removed
# or cloned left 51 nets over the slew limit at this very estimate.
proc repair_route {title report} {
    global_route -start_incremental
    repair_design -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
        -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
    repair_design -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    legalize $::build/6_1_placement.rpt
    route_globally $::build/6_1_congestion_repair.rpt -end_incremental
    estimate_parasitics -global_routing
    report_to $report {
        report_summary $title
        report_insertion
        report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
    }
}

proc diodes {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
            incr count
        }
    }
    return $count
}

proc protect_antennas {} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
        -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    legalize $::build/6_1_placement.rpt
    puts "antenna diodes: [diodes]"
}

# Antennas first, since the diodes load the nets they protect and repair
# should see them. Repair after the antenna repair in one session stops with
# EST-0104 (inconsistent parasitics state, route-6) once parasitics have been
# estimated before it, so the estimate comes only after the diodes.
protect_antennas

# Repair against global-route parasitics. Long nets are cut into repeated
# stretches, since a buffer near a far pin is cheaper than the string of
# diodes that the antenna rule otherwise calls for. A last antenna repair
# covers the nets that repair made.
estimate_parasitics -global_routing
report_to $build/6_1_global_route.rpt {
    report_summary "global route, diodes in"
    report_insertion
}
if {$::env(ROUTE_REPAIR_TIMING)} {
    repair_route "global route, diodes in, repaired" $build/6_1_global_route_repair.rpt
    protect_antennas
}

# Decap in the free sites, ahead of detailed routing, since decap added after
# routing can break spacing to the wires. The filler only closes every gap
# with fill cells among it, so those are taken out again and come back after
# routing.
proc place_decap {} {
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
}
place_decap
write_stage 6_1_global_route

# Detailed route
set route_options [list -output_drc $build/6_route_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_options

# Long nets can break the antenna rule again once routed. The diodes need
# free sites, so the decap makes way for them and closes up behind. On a
# detailed route the repair takes one iteration a round (GRT-0121): in
# route-3 its second iteration re-legalized about 50,000 cells and rerouted
# 11,863 nets, and the next detailed route began at 83,792 violations.
for {set round 0} {$round < $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 \
        -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_decap
    detailed_route {*}$route_options
}

# Checks
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_route_antennas.rpt]
set routed [design_is_routed -verbose]
report_to $build/6_route.rpt {
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "routed [expr {$routed ? "yes" : "no"}]"
    report_design_area
}
# Router violations or open nets stop the flow. Antenna violations left
# after the last round are reported here and judged by sign-off's antenna
# check, so that the design still reaches GDS and every other check.
if {$violations || !$routed} {
    write_stage 6_route_failed
    fail "routing left $violations router violations and $antennas antenna violations (routed: $routed)"
}
if {$antennas} {
    utl::warn FLW 2 "$antennas antenna violations left after $::env(ANTENNA_ROUTE_ROUNDS) rounds, see $build/6_route_antennas.rpt"
}
write_stage 6_route

# Timing on global-route parasitics; the extracted timing comes with the views.
estimate_parasitics -global_routing
report_to $build/6_route_timing.rpt {
    report_summary "func, global-route parasitics"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
report_to $build/6_route_paths.rpt {
    foreach scene {ss ff} {
        report_checks -scenes $scene -path_delay max -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3
        report_checks -scenes $scene -path_delay min -group_path_count 5 \
            -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3
    }
}
read_constraints $::env(SDC_SHIFT)
report_to $build/6_route_shift.rpt {
    report_summary "shift, global-route parasitics"
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
}
