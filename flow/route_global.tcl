# Global route, antenna repair, repair against the global route and decap,
# signals on met1 to met4. Detailed routing follows in a session of its own.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/repair_common.tcl
set_thread_count $::env(BACKEND_THREADS)

open_stage $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_parasitics
repair_setup

set block [ord::get_db_block]

# The kit's LEF gives the diode's pin a gate area as large as its diffusion
# (0.4347 um2). check_antennas adds it to the gates of the net, which hid
# long nets with one diode at a quarter of their real ratio. The diode has
# no gate, so its pin keeps the diffusion and loses the gate area here, in
# the database that every later stage and build reads.
foreach mterm [[[ord::get_db] findMaster $::env(ANTENNA_DIODE)] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        $mterm createDefaultAntennaModel
    }
}

proc legalize {report} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose -report_file_name $report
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
    if {$count && $::overflow_allowed} {
        utl::warn FLW 8 "global route leaves $count overflow after a repair round, see $report"
    } elseif {$count} {
        write_stage 6_1_congested
        fail "global route leaves $count overflow, see $report and 6_1_congested.odb"
    }
}

# Global route. The incremental route after a later repair round may leave
# a little overflow among the buffers it adds (10 in a trial on route-8's
# tree database), which the detailed router clears as in the ECO stage; it
# is reported, and the first route and round must end without any.
set overflow_allowed 0
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
route_globally $build/6_1_congestion.rpt -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

# Timing repair keeps the electrical repair's buffers, and a second
# electrical pass follows it: in route-4, buffers that setup repair removed
# or cloned left 51 nets over the slew limit at this very estimate.
#
# Timing repair reads the global route of every net that the electrical
# repair made, so the buffers of the first electrical pass are routed before
# it. With both in one incremental session, route-10's first round stopped
# in setup repair with RSZ-0074 on a repeater net of the electrical repair
# (net270, whose guides reached one of its two pins). The route between
# them may leave overflow, since the route that ends the round is judged.
proc repair_route {title report} {
    global_route -start_incremental
    repair_design -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH) \
        -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
    legalize $::build/6_1_placement.rpt
    set allowed $::overflow_allowed
    set ::overflow_allowed 1
    route_globally $::build/6_1_congestion_repair.rpt -end_incremental
    set ::overflow_allowed $allowed
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) \
        -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
    remove_rebuffer_chains \
        [list -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) -skip_buffer_removal] \
        [list -hold_margin $::env(CTS_HOLD_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)]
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
# The global route that ends a round can take the nets that repair changed
# on detours; while pins are over their slew or load limit at the new
# estimate, another round follows.
proc over_limits {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
if {$::env(ROUTE_REPAIR_TIMING)} {
    repair_route "global route, diodes in, repaired" $build/6_1_global_route_repair.rpt
    set round 1
    while {[over_limits] && $round < $::env(ROUTE_REPAIR_ROUNDS)} {
        puts "repair round $round leaves [over_limits] pins over their slew or load limit"
        incr round
        set overflow_allowed 1
        repair_route "global route, diodes in, repair round $round" $build/6_1_global_route_repair_$round.rpt
    }
    set overflow_allowed 0
    if {[over_limits]} {
        utl::warn FLW 7 "[over_limits] pins over their slew or load limit after $round repair rounds"
    }
    protect_antennas
}

place_decap
write_stage 6_1_global_route

