# Engineering change on the routed database, one session a step (ECO_STEP)
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(BACKEND_THREADS)
file mkdir $build/eco
set step $::env(ECO_STEP)
# The database that a round starts from: the routed one, then the last round's
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_route"}]

# Extraction with the max rules for ss and the min rules for ff, as the views do
proc extract {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {scene rules} [list ss $::env(RCX_RULES_MAX) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::build/eco/${tag}_$scene.spef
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
        read_spef -corner $scene $::build/eco/${tag}_$scene.spef
    }
}

# Worst and total slack by scene, and the pins over their slew and load limits
proc figures {} {
    set values [dict create]
    foreach scene {ss ff} {
        foreach {check path} {setup max hold min} {
            dict set values "$scene $check worst" \
                [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]]
            dict set values "$scene $check total" \
                [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path]]]
        }
    }
    # Pins over their slew and load limits, and the worst of each as its
    # slack over its limit (negative when over)
    scan_enable_free {
        dict set values slew [sta::max_slew_violation_count]
        dict set values capacitance [sta::max_capacitance_violation_count]
        dict set values "slew worst" [format %.3f [sta::max_slew_check_slack_limit]]
        dict set values "capacitance worst" [format %.3f [sta::max_capacitance_check_slack_limit]]
    }
    return $values
}

# The functional constraints hold the scan enable at 0, and with the case
# set, its nets carry no transition: their slew and load are neither counted
# nor repaired. The kit update's ECO left 19 scan-enable pins over the slew
# limit at ss that way (eco-update-1), which sign-off's electrical check
# reads. Counts, repair and detour buffers therefore run with the case
# lifted, as the tree stage's repair does.
proc scan_enable_free {script} {
    set port [get_ports $::env(CTS_SCAN_ENABLE)]
    unset_case_analysis $port
    set code [catch {uplevel 1 $script} result]
    set_case_analysis 0 $port
    return -code $code $result
}

proc report_figures {title values} {
    puts "== $title"
    foreach scene {ss ff} {
        puts [format "%s setup worst %s total %s, hold worst %s total %s" $scene \
            [dict get $values "$scene setup worst"] [dict get $values "$scene setup total"] \
            [dict get $values "$scene hold worst"] [dict get $values "$scene hold total"]]
    }
    puts "pins over max slew [dict get $values slew], over max capacitance [dict get $values capacitance]"
    if {[dict exists $values "slew worst"]} {
        puts "worst slew and load slack over limit [dict get $values {slew worst}], [dict get $values {capacitance worst}]"
    }
}

# The latest clock sink, register, SRAM or clock gate, and its arrival
proc latest_sink {} {
    set latest ""
    set arrival -1.0
    set pins [all_registers -edge_triggered -clock_pins]
    foreach gate [get_cells -quiet * -filter "ref_name == $::env(CTS_GATE_CELL)"] {
        lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    }
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {$time > $arrival} {
            set arrival $time
            set latest $pin
        }
    }
    return [list $latest $arrival]
}
switch $step {
    extract {
        open_stage $build/$start.odb
        extract before
        exit
    }
    check {
        source $::env(FLOW_DIR)/eco_check.tcl
        exit
    }
    repair {}
    default {
        fail "unknown ECO step $step"
    }
}

# Timing of the routed database
open_stage $build/$start.odb
time_extracted before
repair_setup
set block [ord::get_db_block]
set before [figures]
lassign [latest_sink] pin before_latest
set out [open $build/eco/before_figures.tcl w]
puts $out [list set before $before]
puts $out [list set before_latest $before_latest]
close $out
report_to $build/6_eco_before.rpt {
    report_figures "routed, extracted" $before
    scan_enable_free {
        report_check_types -max_slew -max_capacitance -violators
    }
}

# read_spef sets no parasitics source, and without one repair leaves every
# net it makes or changes without wires (EST-0027). With the placement
# source, each net that repair touches is estimated again from its Steiner
# tree and the layer RC, and every other net keeps its extracted parasitics.
est::set_parasitics_src placement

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

# Antenna violations that the route stage left are repaired ahead of the
# ECO's route, so that their nets are routed again with the changed ones.
set antennas_before [check_antennas]
if {$antennas_before} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
}

# Withdrawn cells (ECO_WITHDRAWN, as name patterns) give way to the nearest
# allowed size of their family. A family with no allowed size left, such as
# the delay cells, falls back to buf when the cell has only the pins A and X.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}
proc allowed_sizes {family pins} {
    set sizes {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {![regexp {^(.*)_(\d+)$} $name -> stem size] || $stem ne $family} continue
            if {[matches_any $name [concat $::env(ECO_WITHDRAWN) $::env(DONT_USE)]]} continue
            if {[signal_pins $master] ne $pins || ![llength [get_lib_cells -quiet $name]]} continue
            lappend sizes [list $size $master]
        }
    }
    return $sizes
}
proc replacement {master} {
    set pins [signal_pins $master]
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
        return ""
    }
    set sizes [allowed_sizes $family $pins]
    if {![llength $sizes] && $pins eq {A X}} {
        set sizes [allowed_sizes [regsub {__.*$} $family __buf] $pins]
    }
    set best ""
    foreach entry $sizes {
        lassign $entry candidate choice
        set distance [expr {abs($candidate - $size) - ($candidate > $size ? 0.5 : 0)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $choice
        }
    }
    return [expr {$best eq "" ? "" : $chosen}]
}
if {[info exists ::env(ECO_WITHDRAWN)] && $::env(ECO_WITHDRAWN) ne ""} {
    set replaced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![matches_any [$master getName] $::env(ECO_WITHDRAWN)]} continue
        set new [replacement $master]
        if {$new eq "" || ![$inst swapMaster $new]} {
            fail "no allowed replacement for [$inst getName] ([$master getName])"
        }
        lappend replaced "[$inst getName] [$master getName] [$new getName]"
    }
    report_to $build/6_eco_withdrawn.rpt {
        puts "ECO: [llength $replaced] withdrawn cells replaced"
        foreach line $replaced {
            puts "  $line"
        }
    }
}

# The clock tree is held (ECO_KEEP_TREE): its nets and their drivers are
# dont-touch through repair, and must keep their cells and places.
proc tree_cells {} {
    set cells [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
        }
    }
    return $cells
}
set keep_tree [expr {[info exists ::env(ECO_KEEP_TREE)] && $::env(ECO_KEEP_TREE) eq "1"}]
if {$keep_tree} {
    set tree_before [tree_cells]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend held $net
        }
    }
    foreach name [dict keys $tree_before] {
        lappend held [$block findInst $name]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "ECO: clock tree held, [llength $held] nets and cells"
}

# Sizing by the extracted parasitics (ECO_EXTRACTED_SIZING). The resizer
# below estimates each net that it tries again from the global routes, and
# on the kit-update build those of a few nets on the worst path reach only
# part of their loads, so it counted gains there that the extraction did not
# show (second round: +0.099 ns estimated, -0.107 ns extracted). Each cell
# on the worst path first takes the size of its family that gives the best
# setup slack on the extracted wires, as long as no further pin goes over its
# slew or load limit and hold stays above ECO_HOLD_MARGIN or as it was.
proc worst_hold {} {
    return [expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}]
}
proc over_limits {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}
proc size_for_setup {inst} {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_(\d+)$} [$master getName] -> family]} {
        return 0
    }
    set best_setup [sta::worst_slack_scene ss max]
    set hold_floor [expr {min([worst_hold], $::env(ECO_HOLD_MARGIN) * 1e-9)}]
    set over [over_limits]
    set best $master
    foreach entry [allowed_sizes $family [signal_pins $master]] {
        set candidate [lindex $entry 1]
        if {$candidate eq $master || ![$inst swapMaster $candidate]} continue
        set setup [sta::worst_slack_scene ss max]
        if {$setup > $best_setup + 1e-13 && [worst_hold] >= $hold_floor && [over_limits] <= $over} {
            set best_setup $setup
            set best $candidate
        }
    }
    $inst swapMaster $best
    if {$best ne $master} {
        puts [format "ECO: %s sized from %s to %s, ss setup %.3f ns" [$inst getName] \
            [$master getName] [$best getName] [sta::time_sta_ui $best_setup]]
    }
    return [expr {$best ne $master}]
}
if {[info exists ::env(ECO_EXTRACTED_SIZING)] && $::env(ECO_EXTRACTED_SIZING) eq "1"} {
    set setup_before [sta::worst_slack_scene ss max]
    set sized 0
    for {set pass 0} {$pass < 10} {incr pass} {
        if {[sta::worst_slack_scene ss max] >= $::env(ECO_SETUP_MARGIN) * 1e-9} break
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
        set changed 0
        foreach inst [path_cells $path] {
            incr changed [size_for_setup $inst]
        }
        incr sized $changed
        if {!$changed} break
    }
    puts [format "ECO: %d cells sized by the extracted parasitics, ss setup %.3f to %.3f ns" $sized \
        [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_scene ss max]]]
}

# Repair
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Insertion trim. The tree stage pads early subtrees with stand buffers of
# an estimated delay, and a padded subtree can end later than the latest
# sink it was padded towards: on route-9 the latest sink at ss,
# u_pass2.history[92]_reg, sat behind two stand buffers at 3.567 ns, over
# the 3.5 ns limit. Once a round starts with nothing else open, the stand
# buffer nearest the latest sink on its path is taken out, one at a time,
# until the latest sink is at or under ECO_INSERTION_TARGET.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}
proc stand_buffer_above {iterm} {
    while {$iterm ne ""} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *_pad_* [$inst getName]]
            && [[$inst getMaster] getName] eq $::env(CTS_STAND_BUFFER)} {
            return $inst
        }
        set iterm [clock_input $inst]
    }
    return ""
}
proc remove_stand_buffer {pad} {
    set input [clock_input $pad]
    set in_net [$input getNet]
    set out_net ""
    foreach iterm [$pad getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend loads $iterm
        }
    }
    set in_touch [$in_net isDoNotTouch]
    foreach object [list $pad $in_net $out_net] {
        $object setDoNotTouch 0
    }
    foreach iterm [$pad getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    # Under ECO_KEEP_TREE the tree cells below are held, and odb refuses to
    # disconnect a held cell's pin (ODB-0370 in the kit update's third round).
    foreach iterm $loads {
        set load [$iterm getInst]
        set held_load [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held_load
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch $in_touch
}
# Register and SRAM clock pins' arrivals, by instance and pin name
proc sink_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [get_property $pin arrival_max_rise]
    }
    return $arrivals
}
# The earliest register or SRAM arrival below a tree cell
proc earliest_below {inst arrivals} {
    set earliest ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set key [[$load getInst] getName]/[[$load getMTerm] getName]
            if {[dict exists $arrivals $key]} {
                set time [dict get $arrivals $key]
            } else {
                set time [earliest_below [$load getInst] $arrivals]
            }
            if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
                set earliest $time
            }
        }
    }
    return $earliest
}
# A stand buffer's delay, from its input to its output
proc stand_delay {pad} {
    set name [$pad getName]
    set input [[[clock_input $pad] getMTerm] getName]
    set output ""
    foreach iterm [$pad getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    return [expr {[get_property [get_pins $name/$output] arrival_max_rise]
        - [get_property [get_pins $name/$input] arrival_max_rise]}]
}
set open_before [expr {[dict get $before slew] + [dict get $before capacitance]}]
foreach key [dict keys $before "* worst"] {
    if {[dict get $before $key] < 0} {
        incr open_before
    }
}
set trimmed {}
lassign [latest_sink] pin arrival
set insertion_before $arrival
if {!$open_before && $arrival > $::env(ECO_INSERTION_TARGET)} {
    while {[llength $trimmed] < $::env(ECO_TRIM_LIMIT)} {
        lassign [latest_sink] pin arrival
        if {$arrival <= $::env(ECO_INSERTION_TARGET)} break
        # Skew: without this guard, eco-7's trim took one subtree down to
        # 2.777 ns and skew at ss rose to 0.674 ns. A stand buffer goes only
        # where its subtree, earlier by the buffer's delay, stays within
        # ECO_SKEW_TARGET of the latest sink.
        set pad [stand_buffer_above [sta::sta_to_db_pin $pin]]
        if {$pad ne ""} {
            set below [earliest_below $pad [sink_arrivals]]
            if {$below eq "" || $below - [stand_delay $pad] < $arrival - $::env(ECO_SKEW_TARGET)} {
                set pad ""
            }
        }
        if {$pad eq ""} {
            utl::warn FLW 10 "no stand buffer above [get_full_name $pin] at [format %.3f $arrival] ns can go within the skew target"
            break
        }
        set name [$pad getName]
        if {$keep_tree} {
            foreach iterm [$pad getITerms] {
                if {[$iterm isOutputSignal]} {
                    set held [lsearch -all -inline -exact -not $held [$iterm getNet]]
                }
            }
            set held [lsearch -all -inline -exact -not $held $pad]
            dict unset tree_before $name
        }
        remove_stand_buffer $pad
        lappend trimmed [format "%s above %s at %.3f ns" $name [get_full_name $pin] $arrival]
    }
}
lassign [latest_sink] pin arrival
report_to $build/6_eco_trim.rpt {
    puts [format "ECO: latest clock sink %.3f ns before the trim, %.3f ns at %s after it; %d stand buffers taken out" \
        $insertion_before $arrival [get_full_name $pin] [llength $trimmed]]
    foreach line $trimmed {
        puts "  $line"
    }
}

scan_enable_free {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# Nets that still break the slew or load limit at their extracted wiring
# after repair ran long detours in the detailed route (up to eleven times
# their half perimeter in route-8), which repair's Steiner estimate does not
# see. Each gets a buffer beside its driver, and both halves are routed again.
proc over_limit_nets {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set nets [dict create]
    set ::over_limit_pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            dict set nets $net 1
            dict lappend ::over_limit_pins $net $name
        }
    }
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count && ![dict size $nets]} {
        fail "$count pins over the slew or load limit, and none read from the report"
    }
    return [dict keys $nets]
}
set detours 0
scan_enable_free {
    set over [over_limit_nets]
}
foreach name $over {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        utl::warn FLW 6 "net $name is over its limit, and is a clock net, held, or driven by no cell"
        continue
    }
    # With ECO_OVER_LIMIT_AT_LOADS, the buffer drives the load pins that
    # are over and stands at their centroid, so that a net whose far loads
    # are slow from the wire's own resistance gets a strong driver beside
    # them. In the kit update's first ECO on full-5 (eco-update-2), a buffer
    # beside the driver of a scan-enable branch took its 16 far pins from
    # 0.76 to 1.03 ns. Unset, as in the installed build, the buffer stands
    # beside the driver.
    set loads {}
    if {[info exists ::env(ECO_OVER_LIMIT_AT_LOADS)] && $::env(ECO_OVER_LIMIT_AT_LOADS) eq "1"} {
        foreach pin [dict get $::over_limit_pins $name] {
            if {[[sta::sta_to_db_pin [get_pins $pin]] isInputSignal]} {
                lappend loads $pin
            }
        }
    }
    if {[llength $loads]} {
        set sum_x 0
        set sum_y 0
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found px py
            incr sum_x $px
            incr sum_y $py
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -load_pins [get_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_detour_$detours -net_name eco_detour_net_$detours
        puts "ECO: $name buffered at its [llength $loads] load pins over the limit"
    } else {
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_detour_$detours -net_name eco_detour_net_$detours
    }
    incr detours
}
puts "ECO: $detours nets buffered at their driver or loads"

# On a routed database the resizer builds its buffer trees from the global
# routes, and the route of a few nets reaches only some of their loads
# (RSZ-0074, as u_pass1.g_square.old_low[3] in the kit update's second round).
# Each such net is held for the rest of the repair, which starts again, and
# released once it is done. The error comes before the resizer changes the
# net, and the moves that it had already made stand.
proc repair_holding_unrouted {args} {
    set held {}
    while {true} {
        utl::teeStringBegin
        set failed [catch {repair_timing {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        set pattern {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'}
        if {![regexp $pattern $text -> name]} {
            error $message
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength $held] == 10} {
            fail "repair_timing stopped on net $name, with [llength $held] nets held"
        }
        $net setDoNotTouch 1
        lappend held $net
        puts "ECO: net $name held, repair_timing $args started again"
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
}

repair_holding_unrouted -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS)
repair_holding_unrouted -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS)
report_to $build/6_eco_repair.rpt {
    report_figures "repaired, changed nets estimated" [figures]
}

# Legalization, with every cell that repair left alone locked in place
proc legalize {report} {
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    check_placement -verbose -report_file_name $report
}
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

# Macros never move, and a held tree keeps its cells
if {$keep_tree} {
    foreach object $held {
        $object setDoNotTouch 0
    }
    set tree_after [tree_cells]
    set tree_changes {}
    dict for {name state} $tree_before {
        if {![dict exists $tree_after $name] || [dict get $tree_after $name] ne $state} {
            lappend tree_changes $name
        }
    }
    foreach name [dict keys $tree_after] {
        if {![dict exists $tree_before $name]} {
            lappend tree_changes $name
        }
    }
    if {[llength $tree_changes]} {
        fail "the ECO changed [llength $tree_changes] clock tree cells, e.g. [lindex $tree_changes 0]"
    }
    set cells_now [cells]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]
            && [dict get $cells_before [$inst getName]] ne [dict get $cells_now [$inst getName]]} {
            fail "macro [$inst getName] moved in the ECO"
        }
    }
    puts "ECO: [dict size $tree_after] clock tree cells and every macro as before"
}

# Nets whose pins changed, or whose cells were resized or moved
set changed [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
set new_cells 0
set moved_cells 0
set cells_after [cells]
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    if {[dict exists $cells_before $name]} {
        incr moved_cells
    } else {
        incr new_cells
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set removed_cells [expr {[dict size $cells_before] - ([dict size $cells_after] - $new_cells)}]

# Only the changed nets lose their wires and are routed again
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set summary [format "%d new cells, %d resized or moved, %d removed, %d nets routed again, %d antenna violations on arrival" \
    $new_cells $moved_cells $removed_cells [dict size $changed] $antennas_before]
puts "ECO: $summary"

# Nothing to route
if {![dict size $changed]} {
    report_to $build/6_eco.rpt {
        puts "ECO: $summary"
    }
    write_stage 6_eco
    exit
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
# The incremental route counts the routed wires of the nets around the
# changed ones against its capacity, so it ends with overflow (3,033 in
# eco-2) that the detailed router then clears. Its overflow is reported,
# and the router's violations decide.
utl::teeStringBegin
global_route -end_incremental -verbose -allow_congestion
set congestion [overflow [utl::teeStringEnd]]
if {$congestion} {
    utl::warn FLW 4 "the ECO's global route leaves $congestion overflow"
}

# The changed nets are timed by repair at a Steiner estimate, and in eco-5
# their global route took 53 of them on detours round the north-east hotspot
# that left pins over the slew limit. Each changed net whose guides run longer
# than ECO_DETOUR_RATIO times its half perimeter plus ECO_DETOUR_EXTRA um, and
# whose driver is weaker than the detour buffer, gets that buffer beside its
# driver, and the two halves are routed globally again. One round.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [ord::dbu_to_microns $length]
}
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}
proc drive_size {master} {
    if {[$master isBlock]} {
        return 0
    }
    if {[regexp {_(\d+)$} [$master getName] -> size]} {
        return $size
    }
    return 0
}
set detour_size [drive_size [[ord::get_db] findMaster $::env(ECO_DETOUR_BUFFER)]]
set route_detours {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set guides [guide_length $net]
    set span [half_perimeter $net]
    if {$guides <= $::env(ECO_DETOUR_RATIO) * $span + $::env(ECO_DETOUR_EXTRA)} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [drive_size [[$driver getInst] getMaster]] >= $detour_size} continue
    lappend route_detours [list $name $driver $span $guides]
}
set detours_after_route 0
if {[llength $route_detours]} {
    global_route -start_incremental
    set names_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] 1
    }
    foreach entry $route_detours {
        lassign $entry name driver span guides
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_route_detour_$detours_after_route -net_name eco_route_detour_net_$detours_after_route
        puts [format "ECO: %s detoured, half perimeter %.1f um, guides %.1f um" $name $span $guides]
        incr detours_after_route
    }
    # insert_buffer makes the names unique, so the new cells are found by name
    set new_buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend new_buffers [$inst getName]
        }
    }
    if {[llength $new_buffers] != $detours_after_route} {
        fail "[llength $new_buffers] new cells for $detours_after_route detour buffers"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $new_buffers && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize $build/6_eco_detour_placement.rpt
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach buffer $new_buffers {
        foreach iterm [[$block findInst $buffer] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    utl::teeStringBegin
    global_route -end_incremental -verbose -allow_congestion
    set congestion [overflow [utl::teeStringEnd]]
    if {$congestion} {
        utl::warn FLW 4 "the ECO's global route leaves $congestion overflow after the detour buffers"
    }
}
set summary "$summary, $detours_after_route detoured nets buffered after the global route"
puts "ECO: $detours_after_route changed nets detoured by the global route and buffered at their driver"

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
place_decap

# After the overflow above, the detailed route of the first antenna round
# refused the guides as congested (DRT-0352, eco-2), although the ECO's own
# detailed route had cleared that overflow to no violations. The marks are
# taken off the guides before each round.
proc clear_congested_guides {} {
    set count 0
    foreach net [$::block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr count
        }
    }
    return $count
}

# Nets named in the router's violation report
proc drc_nets {report} {
    set nets [dict create]
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            regsub {^net:} $source {} name
            foreach candidate [list $name [string map {\\ {}} $name]] {
                set net [$::block findNet $candidate]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] 1
                    break
                }
            }
        }
    }
    close $in
    return [dict keys $nets]
}

# A violation that the router's last passes leave (one in a trial on
# route-8, through 20 passes) is retried once its nets lose their wires;
# they are routed again in their guides.
proc route_with_retries {options} {
    detailed_route {*}$options
    for {set retry 0} {$retry < $::env(ECO_ROUTE_RETRIES) && [drt::detailed_route_num_drvs]} {incr retry} {
        set nets [drc_nets $::build/6_eco_drc.rpt]
        if {![llength $nets]} {
            fail "[drt::detailed_route_num_drvs] router violations, and no net read from $::build/6_eco_drc.rpt"
        }
        puts "ECO: [drt::detailed_route_num_drvs] router violations, [llength $nets] nets routed again: [join $nets]"
        foreach name $nets {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$options
    }
}

# Detailed route and antenna rounds, one repair iteration a round as in the route stage
set route_options [list -output_drc $build/6_eco_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
route_with_retries $route_options
for {set round 0} {$round < $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_decap
    puts "ECO: [clear_congested_guides] congested guides cleared"
    route_with_retries $route_options
}

# Checks
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_eco_antennas.rpt]
set routed [design_is_routed -verbose]
report_to $build/6_eco.rpt {
    puts "ECO: $summary"
    puts "global route overflow $congestion"
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "routed [expr {$routed ? "yes" : "no"}]"
}
if {$violations || !$routed} {
    write_stage 6_eco_failed
    fail "the ECO route left $violations router violations and $antennas antenna violations (routed: $routed)"
}
if {$antennas} {
    utl::warn FLW 3 "$antennas antenna violations left after the ECO, see $build/6_eco_antennas.rpt"
}
write_stage 6_eco
