# Clock tree, then setup and hold repair at both corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/repair_common.tcl
set_thread_count $::env(BACKEND_THREADS)

open_stage $build/4_place.odb
read_constraints $::env(SDC_FUNC)
set_parasitics
repair_setup
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc legalize {report} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    optimize_mirroring
    check_placement -verbose -report_file_name $report
}

# Clock tree
# The tree is built here rather than by clock_tree_synthesis, whose binary
# H-tree of buffers spends about 0.45 ns a level at ss and reached 4.5 to
# 5.5 ns of insertion on this die. Each branch (a clock gate's registers and
# SRAM pins, or the free registers) is cut by recursive median bisection into
# clusters under a fanout and load limit, level by level, with an inverter
# driving each cluster. A small cluster keeps its driver at its centroid. A
# large one puts it at the point of its box nearest the clock port, so that
# every path from the port heads straight for its sinks, and its long wires
# get repeaters. Each gate moves to its branch root, and a trunk joins the
# roots to an inverter at the port. Inverters are then added where a subtree
# would see the clock inverted.
set stand_master [$db findMaster $::env(CTS_STAND_BUFFER)]
set port_master [$db findMaster $::env(CTS_PORT_CELL)]
set upper_cell [lindex [split $::env(CTS_UPPER_LEVEL) :] 0]
set upper_master [$db findMaster $upper_cell]
set tree_width [expr {max([$stand_master getWidth], [$upper_master getWidth])}]
set tree_height [$stand_master getHeight]
set tree_buffers 0
set tree_repeaters 0
set tree_cells [dict create]
set tree_pads 0
set spacing [expr {$::env(CTS_REPEATER_SPACING) * $dbu}]
set centroid_span [expr {$::env(CTS_CENTROID_SPAN) * $dbu}]

proc inverting {master} {
    return [string match *inv* [$master getName]]
}
set wire_cap [expr {$::env(CTS_WIRE_CAP) / $dbu}]

set core [$block getCoreArea]
set keepouts {}
set margin [expr {$::env(CTS_MACRO_MARGIN) * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin - $tree_width}] \
            [expr {[$box yMin] - $margin - $tree_height}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# The nearest point to (x, y) in the core and clear of the macros
proc free_spot {x y} {
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - $::tree_width))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::tree_height))}]
    foreach box $::keepouts {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Entries are {x y iterm capacitance}.
proc entry {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_cap($key)]} {
        set ::pin_cap($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    lassign [$iterm getAvgXY] found x y
    return [list $x $y $iterm $::pin_cap($key)]
}

proc centroid {entries} {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
    }
    return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

proc box {entries} {
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Where the driver of the entries goes
proc driver_spot {entries} {
    lassign [box $entries] lx ly ux uy
    if {$ux - $lx + $uy - $ly <= $::centroid_span} {
        return [centroid $entries]
    }
    return [list [expr {max($lx, min($::source_x, $ux))}] [expr {max($ly, min($::source_y, $uy))}]]
}

# Pins plus wire from the driver: the larger of the bounding box's half
# perimeter and half the star length
proc load {entries} {
    lassign [driver_spot $entries] cx cy
    lassign [box $entries] lx ly ux uy
    set pins 0.0
    set star 0
    foreach entry $entries {
        lassign $entry x y iterm cap
        set pins [expr {$pins + $cap}]
        incr star [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    return [expr {$pins + $::wire_cap * max($ux - $lx + $uy - $ly, $star / 2.0)}]
}

# Farthest entry from the driver, by Manhattan distance
proc reach {entries} {
    lassign [driver_spot $entries] cx cy
    set far 0
    foreach entry $entries {
        set far [expr {max($far, abs([lindex $entry 0] - $cx) + abs([lindex $entry 1] - $cy))}]
    }
    return $far
}

# Clusters of at most count entries, limit pF and a reach in um, cut at the
# median across the longer side of their bounding box
proc bisect {entries count limit {far 1e9}} {
    if {[llength $entries] == 1
        || ([llength $entries] <= $count && [load $entries] <= $limit
            && [reach $entries] <= $far * $::dbu)} {
        return [list $entries]
    }
    lassign [box $entries] lx ly ux uy
    set sorted [lsort -integer -index [expr {$ux - $lx >= $uy - $ly ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $limit $far] \
        [bisect [lrange $sorted $half end] $count $limit $far]]
}

# A tree cell at the spot, by default that of the entries, driving them; its
# input as an entry. Nets are named apart from their drivers, since a SPEF
# node net:index is otherwise read as a pin of the instance.
proc add_driver {master name entries {spot {}}} {
    if {![llength $spot]} {
        set spot [driver_spot $entries]
    }
    lassign $spot x y
    lassign [free_spot [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] x y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm [expr {[inverting $master] ? "Y" : "X"}]] connect $net
    foreach entry $entries {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
    }
    incr ::tree_buffers
    dict set ::tree_cells $name 1
    return [entry [$inst findITerm A]]
}

# Repeaters evenly on the wire from a driver at (x, y) to the entry, at most
# the spacing apart
proc chain {prefix entry x y} {
    lassign $entry to_x to_y
    set distance [expr {abs($to_y - $y) + abs($to_x - $x)}]
    set count [expr {int(ceil($distance / double($::spacing))) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set entry [add_driver $::upper_master ${prefix}_repeater_[incr ::tree_repeaters] \
            [list $entry] [along $x $y $to_x $to_y [expr {$distance * $index / ($count + 1)}]]]
    }
    return $entry
}

# The point at a distance along an L from (x, y), upright first
proc along {x y to_x to_y distance} {
    set rise [expr {abs($to_y - $y)}]
    if {$distance <= $rise} {
        return [list $x [expr {$y + ($to_y >= $y ? $distance : -$distance)}]]
    }
    return [list [expr {$x + ($to_x >= $x ? 1 : -1) * ($distance - $rise)}] $to_y]
}

# A tree cell at (x, y) driven from the net; its output net
proc add_repeater {master name net x y} {
    lassign [free_spot [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]] x y
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm [expr {[inverting $master] ? "Y" : "X"}]] connect $output
    incr ::tree_buffers
    dict set ::tree_cells $name 1
    return $output
}

# Trunk from the port cell: the farthest branch root first, each over a
# line of repeaters that leaves from the nearest point of the trunk so far
proc trunk {prefix net x y tops} {
    set nodes [list [list $x $y $net]]
    set order [lsort -integer -decreasing -index 0 [lmap top $tops {
        list [expr {abs([lindex $top 0] - $x) + abs([lindex $top 1] - $y)}] $top}]]
    foreach item $order {
        lassign [lindex $item 1] to_x to_y iterm
        set best {}
        foreach node $nodes {
            set distance [expr {abs([lindex $node 0] - $to_x) + abs([lindex $node 1] - $to_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance {*}$node]
            }
        }
        lassign $best distance from_x from_y net
        set count [expr {int(ceil($distance / double($::spacing))) - 1}]
        for {set index 1} {$index <= $count} {incr index} {
            lassign [along $from_x $from_y $to_x $to_y [expr {$distance * $index / ($count + 1)}]] px py
            set net [add_repeater $::upper_master ${prefix}_repeater_[incr ::tree_repeaters] $net $px $py]
            lappend nodes [list $px $py $net]
        }
        $iterm disconnect
        $iterm connect $net
    }
}

# Levels of drivers over the entries, the first level by the leaf spec and
# the others by the upper one (each cell:fanout:load), until one driver is
# left. A level that would merge too few entries is cut by fanout alone, and
# long wires above the leaves get repeaters. Leaves are also held to the leaf
# reach, so that long wires run on the upper nets, which the router keeps to
# the clock layers, where a leaf net may take met1 and met2. The top driver's
# input as an entry, and the count of levels.
proc grow {prefix entries leaf upper} {
    set spec $leaf
    set level 0
    while {$level == 0 || [llength $entries] > 1} {
        lassign [split $spec :] cell count limit far
        if {$far eq ""} {
            set far 1e9
        }
        set clusters [bisect $entries $count $limit $far]
        if {$level && [llength $clusters] > 0.6 * [llength $entries]} {
            set clusters [bisect $entries $count 1e9]
        }
        set master [$::db findMaster $cell]
        set drivers {}
        foreach cluster $clusters {
            set name ${prefix}_${level}_[llength $drivers]
            set spot [driver_spot $cluster]
            if {$level} {
                set cluster [lmap entry $cluster {chain $name $entry {*}$spot}]
            }
            lappend drivers [add_driver $master $name $cluster $spot]
        }
        set entries $drivers
        set spec $upper
        incr level
    }
    return [list [lindex $entries 0] $level]
}

# Single-fanout levels on top of a root
proc pad {prefix root count cell} {
    set master [$::db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
        set root [add_driver $master ${prefix}_pad_[incr ::tree_pads] [list $root]]
    }
    return $root
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return NULL
}

proc sink_entries {net} {
    set entries {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend entries [entry $iterm]
        }
    }
    return $entries
}

if {[inverting $stand_master]} {
    fail "the stand buffer must not invert"
}

foreach port $::env(CTS_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    set root [$bterm getNet]
    set pin_box [$bterm getBBox]
    set source_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set source_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Gated branches, each gate beside its branch root
    set tops {}
    set free {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(CTS_GATE_CELL)} {
            lappend free [entry $iterm]
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        lassign [grow [$gated getName] [sink_entries $gated] $::env(CTS_LEAF_LEVEL) \
            $::env(CTS_UPPER_LEVEL)] top levels
        [lindex $top 2] connect $gated
        set box [$inst getBBox]
        lassign [free_spot [expr {[lindex $top 0] - [$box getDX] / 2}] \
            [expr {[lindex $top 1] - [$box getDY] / 2}]] x y
        puts [format "Clock gate %s moved %.0f um to its branch root, %d levels" [$inst getName] \
            [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}] $levels]
        $inst setLocation $x $y
        dict set tree_cells [$inst getName] 1
        lappend tops [entry $iterm]
    }

    # Free branch
    if {[llength $free]} {
        lassign [grow ${port}_free $free $::env(CTS_LEAF_LEVEL) $::env(CTS_UPPER_LEVEL)] \
            top levels
        lappend tops $top
        puts "Clock $port: free branch $levels levels"
    }

    # Port cell and trunk
    set inst [odb::dbInst_create $block $port_master ${port}_port]
    lassign [free_spot [expr {$source_x - [$port_master getWidth] / 2}] $source_y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set tree_cells ${port}_port 1
    incr tree_buffers
    [$inst findITerm A] connect $root
    set net [odb::dbNet_create $block ${port}_port_net]
    $net setSigType CLOCK
    [$inst findITerm [expr {[inverting $port_master] ? "Y" : "X"}]] connect $net
    trunk ${port}_trunk $net $source_x $source_y $tops
}

# Sense. A clock gate whose clock pin sees the clock inverted, and then
# each subtree whose sinks all do, gets one more inverter at its input,
# from the top down, until every sink sees the clock upright.
proc sense {net inverted} {
    set senses {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $::tree_cells $name]} {
            lappend senses $inverted
            continue
        }
        set below [sense [output_net $inst] [expr {$inverted ^ [inverting [$inst getMaster]]}]]
        if {[[$inst getMaster] getName] eq $::env(CTS_GATE_CELL)} {
            set below [expr {$inverted ? "gate" : [lsort -unique [concat $below 0]]}]
        }
        dict set ::node_sense $name $below
        lappend senses {*}$below
    }
    return [lsort -unique $senses]
}

proc correct {net} {
    set added 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || ![dict exists $::node_sense $name]} continue
        set below [dict get $::node_sense $name]
        if {$below in {1 gate}} {
            set top [pad ${name}_sense [entry $iterm] 1 $::upper_cell]
            [lindex $top 2] connect $net
            incr added
        } elseif {[llength $below] > 1} {
            incr added [correct [output_net [$iterm getInst]]]
        }
    }
    return $added
}

foreach port $::env(CTS_CLOCK_PORTS) {
    set root [[$block findBTerm $port] getNet]
    set added 0
    while {1} {
        set node_sense [dict create]
        sense $root 0
        set count [correct $root]
        if {!$count} break
        incr added $count
    }
    puts "Clock $port: $added inverters for the sense"
}

puts "Clock tree: $tree_buffers cells, $tree_repeaters of them repeaters"
legalize $build/5_cts_placement.rpt

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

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

# Late arrival at the registers and SRAM pins, and at the gates, by clock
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
    foreach gate [get_cells * -filter "ref_name == $::env(CTS_GATE_CELL)"] {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        puts [format "gate %s: clock pin at %.3f ns" [get_full_name $gate] \
            [get_property $pin arrival_max_rise]]
    }
}

# Skew
# A subtree whose latest sink is early by more than part of a stand buffer's
# delay gets stand buffers at its input, top-down, one level a round. The
# trim reads global-route parasitics, since the placement estimate misses
# the detours round the macros, 0.1 to 0.4 ns a branch on this die.
proc latest_below {net} {
    if {[dict exists $::latest [$net getName]]} {
        return [dict get $::latest [$net getName]]
    }
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $::tree_cells $name]} {
            set time [latest_below [output_net [$iterm getInst]]]
            dict set ::node_latest $name $time
        } elseif {[dict exists $::sink_arrival $name/[[$iterm getMTerm] getName]]} {
            set time [dict get $::sink_arrival $name/[[$iterm getMTerm] getName]]
        } else {
            continue
        }
        set latest [expr {max($latest, $time)}]
    }
    dict set ::latest [$net getName] $latest
    return $latest
}

proc balance_round {unit fraction target} {
    set ::sink_arrival [dict create]
    set ::latest [dict create]
    set ::node_latest [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set ::sink_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [get_property $pin arrival_max_rise]
    }
    foreach port $::env(CTS_CLOCK_PORTS) {
        latest_below [[$::block findBTerm $port] getNet]
    }
    set padded 0
    foreach port $::env(CTS_CLOCK_PORTS) {
        set root [[$::block findBTerm $port] getNet]
        set level [list $root]
        while {[llength $level]} {
            set next {}
            foreach net $level {
                foreach iterm [$net getITerms] {
                    set name [[$iterm getInst] getName]
                    if {![$iterm isInputSignal] || ![dict exists $::node_latest $name]} continue
                    set count [expr {int(($target - [dict get $::node_latest $name]) / $unit + 1 - $fraction)}]
                    if {$count > 0} {
                        set top [pad $name [entry $iterm] $count $::env(CTS_STAND_BUFFER)]
                        [lindex $top 2] connect $net
                        incr padded $count
                        continue
                    }
                    lappend next [output_net [$iterm getInst]]
                }
            }
            set level $next
        }
    }
    return $padded
}

foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_to $build/5_cts_untrimmed.rpt {
    report_insertion
}

# The clocks are related, so all of them aim at the latest sink of any
# before trimming.
set target 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set target [expr {max($target, [get_property $pin arrival_max_rise])}]
}
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    global_route -start_incremental
    set padded [balance_round $::env(CTS_STAND_DELAY) $::env(CTS_BALANCE_FRACTION) $target]
    puts "Skew round $round: $padded stand buffers"
    if {$padded} {
        legalize $build/5_cts_placement.rpt
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {!$padded} break
}
report_to $build/5_cts_trimmed.rpt {
    report_insertion
}
estimate_parasitics -placement

report_summary "before repair"
report_insertion

# Timing repair
# The scan enable is held by case analysis in both modes, so repair leaves
# its net of several thousand pins alone, and routing and antenna repair
# then crawl over it. It is repaired with the case lifted.
set scan_enable [get_ports $::env(CTS_SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)
remove_rebuffer_chains \
    [list -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)] \
    [list -hold_margin $::env(CTS_HOLD_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS)]
legalize $build/5_cts_placement.rpt
estimate_parasitics -placement
global_connect
report_summary "after repair"

# Reports
check_constraints $build/5_cts_constraints.rpt
report_to $build/5_cts_timing.rpt {
    report_summary "func"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
report_to $build/5_cts_clocks.rpt {
    report_insertion
    foreach scene {ss ff} {
        puts "== $scene"
        report_clock_latency -scenes $scene -include_internal_latency -digits 3
        report_clock_skew -scenes $scene -setup -digits 3
        report_clock_skew -scenes $scene -hold -digits 3
    }
}
report_to $build/5_cts_paths.rpt {
    foreach scene {ss ff} {
        report_checks -scenes $scene -path_delay max -group_path_count 10 \
            -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3
        report_checks -scenes $scene -path_delay min -group_path_count 5 \
            -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 3
    }
}
report_to $build/5_cts_area.rpt {
    report_design_area
    report_cell_usage
}
write_stage 5_cts

# Shift mode, read over the functional constraints
read_constraints $::env(SDC_SHIFT)
report_to $build/5_cts_shift.rpt {
    report_summary "shift"
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
}
