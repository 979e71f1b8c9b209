# Global placement, then scan stitching by location
source $::env(FLOW_DIR)/common.tcl

open_stage $build/3_pdn.odb
read_constraints $::env(SDC_FUNC)
set_parasitics
repair_setup

# Synthesis buffers are placed blind; repair after placement rebuilds what the wires need.
remove_buffers

set options [list -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)]
# One reweighting pass, whose repair is only looked at and then undone, so
# timing steers the placement without an extra round of buffers.
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven \
        -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW) \
        -keep_resize_below_overflow 0.0
}
if {$::env(PLACE_ROUTABILITY)} {
    lappend options -routability_driven
    foreach {layer adjustment} $::env(PLACE_LAYER_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_placement {*}$options

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
check_constraints $build/4_1_global_place_constraints.rpt
report_to $build/4_1_global_place.rpt {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_design_area
}
write_stage 4_1_global_place
