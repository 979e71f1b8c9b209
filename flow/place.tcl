# Placement: port buffers, electrical repair, legalization and placed timing
source $::env(FLOW_DIR)/common.tcl

open_stage $build/4_1_global_place.odb
read_constraints $::env(SDC_FUNC)
set_parasitics
repair_setup
estimate_parasitics -placement

# Repair. Case analysis holds the scan enable, and repair would then leave
# its net of thousands of pins unbuffered, so repair sees it free.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $::env(SCAN_PORT_BUFFER)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Legalization; conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
# improve_placement is left out, since its swaps move repaired cells for wire
# length alone.
proc legalize {} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    optimize_mirroring
    # check_placement stops the run itself on a violation
    check_placement -verbose -report_file_name $::build/4_place_violations.rpt
}
legalize
estimate_parasitics -placement

if {$::env(PLACE_REPAIR_TIMING)} {
    puts "Before timing repair:"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    repair_timing -setup -skip_last_gasp
    legalize
    estimate_parasitics -placement
}

# Legalization moves some wire buffers off their wires, so a second, short
# electrical repair follows.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
legalize
estimate_parasitics -placement
global_connect

# Reports
check_constraints $build/4_place_constraints.rpt
report_to $build/4_place_timing.rpt {
    foreach scene {ss ff} {
        puts "== $scene setup"
        report_checks -path_delay max -scenes $scene -format slack_only
        puts "== $scene hold"
        report_checks -path_delay min -scenes $scene -format slack_only
    }
    puts "== all corners"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
report_to $build/4_place_paths.rpt {
    report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 3
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 3
}
report_to $build/4_place_area.rpt {
    report_design_area
    report_cell_usage
}
write_def $build/4_place.def
write_stage 4_place
