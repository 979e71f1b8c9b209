# Reset pairing ECO on the routed database, one session a step (RESET_STEP)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/route_common.tcl
set_thread_count $::env(BACKEND_THREADS)
file mkdir $build/reset
set step $::env(RESET_STEP)

proc extract {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {scene rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::build/reset/${tag}_$scene.spef
    }
}

proc time_extracted {tag} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set_parasitics
    if {[info exists ::env(LAYER_RC_TCL)] && $::env(LAYER_RC_TCL) ne ""} {
        source $::env(LAYER_RC_TCL)
    }
    foreach scene {ss ff} {
        read_spef -corner $scene $::build/reset/${tag}_$scene.spef
    }
}

proc worst_slacks {} {
    set values [dict create]
    foreach scene {ss ff} {
        foreach {check path} {setup max hold min} {
            dict set values "$scene $check" [format %.4f [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]]
        }
    }
    return $values
}

# Paths through the changed register and gate, at both corners
proc report_changed {} {
    foreach scene {ss ff} {
        foreach path {max min} {
            report_checks -corner $scene -path_delay $path -to [get_pins u_regs.reset_pair_reg/D] \
                -format full_clock_expanded -fields {slew cap fanout}
            report_checks -corner $scene -path_delay $path -from [get_pins u_regs.reset_pair_reg/CLK] \
                -format full_clock_expanded -fields {slew cap fanout}
        }
    }
}

switch $step {
    edit {}
    before {
        open_stage $build/6_route.odb
        extract before
        time_extracted before
        set out [open $build/reset/before.tcl w]
        puts $out [list set before [worst_slacks]]
        close $out
        exit
    }
    check {
        open_stage $build/6_eco.odb
        extract after
        time_extracted after
        set after [worst_slacks]
        source $build/reset/before.tcl
        set failed {}
        dict for {key value} $after {
            if {$value < 0} {
                lappend failed "$key $value"
            }
        }
        report_to $build/6_reset_check.rpt {
            dict for {key value} $after {
                puts [format "%-9s worst slack %8s ns, start %8s ns" $key $value [dict get $before $key]]
            }
            report_changed
        }
        if {[llength $failed]} {
            fail "negative slack after the reset ECO: [join $failed {, }]"
        }
        exit
    }
    default {
        fail "unknown reset ECO step $step"
    }
}

open_stage $build/6_route.odb
set block [ord::get_db_block]

# The released netlist holds cfg_rst_n alone in the pairing register and
# pairs it with rst_n in a nor2 after it. The mended RTL samples both in the
# register, so the nor2 moves ahead of it and no cell is added, removed or
# moved.
#
# The register, its data net (cfg_rst_n) and its output net
set register [$block findInst u_regs.cfg_reset_seen_reg]
if {$register eq "NULL"} {
    fail "no register u_regs.cfg_reset_seen_reg in the start database"
}
set register_data [$register findITerm D]
set register_out [$register findITerm Q]
set config_reset [$register_data getNet]
set seen [$register_out getNet]

# The nor2 on the register's output that pairs it with rst_n, and its output
# net, which fans out to the active set's reset
set gate_pins {}
foreach iterm [$seen getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sky130_fd_sc_hd__nor2_* $master]} {
        lappend gate_pins $iterm
    }
}
if {[llength $gate_pins] != 1} {
    fail "expected one nor2 on [$seen getName], found [llength $gate_pins]"
}
set gate_pin [lindex $gate_pins 0]
set gate [$gate_pin getInst]
set gate_out [$gate findITerm Y]
set pair [$gate_out getNet]
if {[llength [$pair getBTerms]]} {
    fail "the pairing gate's net [$pair getName] reaches a port"
}
set start_names [list [$register getName] [$gate getName] [$seen getName] [$pair getName] \
    [$config_reset getName]]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Rewiring: the gate takes cfg_rst_n in place of the register's output and
# drives the register, and the register drives the active set's reset. The
# scan load on the register's output stays on it.
$gate_pin disconnect
$gate_pin connect $config_reset
foreach iterm [$pair getITerms] {
    if {[$iterm getInst] ne $gate} {
        $iterm disconnect
        $iterm connect $seen
    }
}
$register_data disconnect
$register_data connect $pair

# Register and nets take the names of the mended RTL
$register rename u_regs.reset_pair_reg
$seen rename u_regs.reset_pair
$pair rename u_regs.reset_pair_next

set nets [list $seen $pair $config_reset]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -verbose

# Detailed route, and antenna rounds as in the ECO stage. Fill comes back
# in the finish stage.
set route_options [list -output_drc $build/6_reset_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_decap
    detailed_route {*}$route_options
}

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_reset_antennas.rpt]
set routed [design_is_routed -verbose]
report_to $build/6_reset_route.rpt {
    puts "start: register [lindex $start_names 0], gate [lindex $start_names 1]"
    puts "start nets: output [lindex $start_names 2], pair [lindex $start_names 3], data [lindex $start_names 4]"
    puts "gate [$gate getName] ([[$gate getMaster] getName]): [[$gate_pin getMTerm] getName] on [$config_reset getName]"
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        puts "net [$net getName]: [join $pins { }]"
    }
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "routed [expr {$routed ? "yes" : "no"}]"
}
if {$violations || $antennas || !$routed} {
    write_db $build/6_reset_failed.odb
    fail "the reset ECO route left $violations router violations and $antennas antenna violations (routed: $routed)"
}
write_db $build/6_eco.odb
