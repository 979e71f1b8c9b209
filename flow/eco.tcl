# Engineering change on the routed database: electrical, setup and hold
# repair against extracted parasitics at both corners. Cells that repair
# leaves alone stay where they are; only new, resized and moved cells are
# legalized, and only nets whose pins changed lose their wires and are
# routed again.
#
# ECO_STEP selects one of three sessions: extract (parasitics of the routed
# database), repair (the change, written as 6_eco.odb) and check (parasitics
# and timing of the changed database). Extraction reorders the wires it
# reads, and the detailed router then rejected some as non-orthogonal
# (DRT-1010) on a trial database, so the repair session reads the
# parasitics from the first session and extracts nothing itself.
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(BACKEND_THREADS)
file mkdir $build/eco
set step $::env(ECO_STEP)

proc report_summary {title} {
    puts "== $title"
    foreach scene {ss ff} {
        puts [format "%s setup worst %.3f total %.3f, hold worst %.3f total %.3f" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# Extraction with the max rules for ss and the min rules for ff, as the views do
proc extract {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {scene rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::build/eco/${tag}_$scene.spef
    }
}

proc read_parasitics {tag} {
    foreach scene {ss ff} {
        read_spef -corner $scene $::build/eco/${tag}_$scene.spef
    }
}

proc open_timed {db} {
    open_stage $db
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set_parasitics
}

switch $step {
    extract {
        open_stage $build/6_route.odb
        extract before
        exit
    }
    check {
        open_timed $build/6_eco.odb
        extract after
        read_parasitics after
        report_to $build/6_eco_after.rpt {
            report_summary "after the ECO, extracted"
        }
        exit
    }
    repair {}
    default {
        fail "unknown ECO step $step"
    }
}

open_timed $build/6_route.odb
repair_setup
set block [ord::get_db_block]
read_parasitics before
report_to $build/6_eco_before.rpt {
    report_summary "routed, extracted"
}

proc legalize {report} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    check_placement -verbose -report_file_name $report
}

# Decap in the free sites, as in the route stage
proc place_decap {} {
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
}

# Each signal net's pins, and each cell's master and place
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}
proc cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

remove_fillers
set cells_before [cells]
set pins_before [net_pins]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $build/6_eco_placement.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or whose cells were resized or moved, are routed again.
set changed [dict create]
set pins_after [net_pins]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
set cells_after [cells]
set new_cells 0
set moved_cells 0
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    if {[dict exists $cells_before $name]} { incr moved_cells } else { incr new_cells }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set removed_cells [expr {[dict size $cells_before] - ([dict size $cells_after] - $new_cells)}]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "ECO: %d new cells, %d resized or moved, %d removed, %d nets to route again" \
    $new_cells $moved_cells $removed_cells [dict size $changed]]

# A full global route gives every net guides that fit the new placement;
# nets that kept their wires keep them in the detailed route. With the
# incremental global route instead, the detailed router stopped in its guide
# processing (signal 6) on a trial database.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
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
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
set congestion [overflow [utl::teeStringEnd]]
place_decap

# Nets without wires: the changed ones, and nets of a single pin, which stay so
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    incr unrouted
}
puts "ECO: $unrouted nets without wires"
set route_options [list -output_drc $build/6_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_options

# Antennas on the rerouted nets, one repair a round as in the route stage.
# The detailed router refuses guides from a global route with overflow
# (DRT-0352, seen on a trial database), so then the rounds are left out and
# the antennas go to sign-off's check.
set rounds $::env(ANTENNA_ROUTE_ROUNDS)
if {$congestion} {
    utl::warn FLW 4 "global route left $congestion overflow; no antenna rounds after the ECO route"
    set rounds 0
}
for {set round 0} {$round < $rounds} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_decap
    detailed_route {*}$route_options
}

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_eco_antennas.rpt]
set routed [design_is_routed -verbose]
if {$violations || !$routed} {
    write_stage 6_eco_failed
    fail "the ECO route left $violations router violations (routed: $routed)"
}
if {$antennas} {
    utl::warn FLW 3 "$antennas antenna violations left after the ECO, see $build/6_eco_antennas.rpt"
}
write_stage 6_eco

report_to $build/6_eco.rpt {
    puts [format "ECO: %d new cells, %d resized or moved, %d removed, %d nets routed again" \
        $new_cells $moved_cells $removed_cells [dict size $changed]]
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "global route overflow $congestion, antenna rounds $rounds"
}
