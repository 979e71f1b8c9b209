# Power recovery on the routed database, one session a step (POWER_STEP)
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(BACKEND_THREADS)
file mkdir $build/power
set step $::env(POWER_STEP)
set scenes {ss tt ff}

# Three corners, with the typical one for the clock slew limit
proc read_three_corners {} {
    define_corners ss tt ff
    foreach {scene liberty} [list ss $::env(LIB_SLOW) tt $::env(CLOCK_LIB_TYPICAL) ff $::env(LIB_FAST)] {
        read_liberty -corner $scene $liberty
        read_liberty -corner $scene $::env(SRAM_LIB)
    }
}

proc extract {tag} {
    define_process_corner -ext_model_index 0 X
    foreach {scene rules} [list ss $::env(RCX_RULES_MAX) tt $::env(CLOCK_RULES_NOM) ff $::env(RCX_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::build/power/${tag}_$scene.spef
    }
}

proc time_extracted {tag} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    foreach scene $::scenes {
        read_spef -corner $scene $::build/power/${tag}_$scene.spef
    }
}

# Clock tree
proc output_pin {inst} {
    return [get_pins -of_objects $inst -filter "direction == output"]
}

proc sink_pins {} {
    set pins [all_registers -edge_triggered -clock_pins]
    foreach gate [get_cells -quiet * -filter "ref_name == $::env(CTS_GATE_CELL)"] {
        lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    }
    return $pins
}

# Tree cells by name, with their role: leaf (drives sinks only), stand
# (a stand buffer) or upper
proc tree_cells {} {
    set cells [dict create]
    foreach inst [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__clk*"] {
        if {[get_property $inst ref_name] eq $::env(CTS_GATE_CELL)} continue
        set pin [output_pin $inst]
        if {![llength [get_property $pin clocks]]} continue
        dict set cells [get_full_name $inst] upper
    }
    foreach name [dict keys $cells] {
        set loads [get_pins -of_objects [get_nets -of_objects [output_pin [get_cells $name]]] \
            -filter "direction == input"]
        set feeds_tree 0
        foreach load $loads {
            if {[dict exists $cells [get_full_name [get_cells -of_objects $load]]]} {
                set feeds_tree 1
                break
            }
        }
        if {[get_property [get_cells $name] ref_name] eq $::env(CTS_STAND_BUFFER)} {
            dict set cells $name stand
        } elseif {!$feeds_tree} {
            dict set cells $name leaf
        }
    }
    return $cells
}

# Worst arrival and slew of a rise at a pin, by scene
# Reading the property brings the timer's arrivals up to the pin first.
proc scene_arrivals {pin} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set scene [lindex [$path tag] 1]
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
            dict set found $scene $time
        }
    }
    $paths finish
    return $found
}

proc scene_slew {pin scene} {
    get_property $pin slew_max
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 4])}]
    }
    return $worst
}

# Latest sink (clock gates too), and earliest register or SRAM sink and worst
# typical slew there, by scene
proc clock_figures {} {
    set values [dict create]
    foreach scene $::scenes {
        dict set values "$scene latest" 0.0
        dict set values "$scene earliest" 1e9
    }
    dict set values "tt slew" 0.0
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set sums [dict create]
    foreach pin [sink_pins] {
        set name [get_full_name $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        dict for {scene time} [scene_arrivals $pin] {
            if {[dict exists $registers $name] && [llength $clocks] == 1} {
                dict lappend sums "$scene [lindex $clocks 0]" $time
            }
            if {$time > [dict get $values "$scene latest"]} {
                dict set values "$scene latest" $time
                dict set values "$scene latest pin" $name
            }
            if {[dict exists $registers $name] && $time < [dict get $values "$scene earliest"]} {
                dict set values "$scene earliest" $time
                dict set values "$scene earliest pin" $name
            }
        }
        set slew [scene_slew $pin tt]
        if {[dict exists $registers $name] && $slew > [dict get $values "tt slew"]} {
            dict set values "tt slew" $slew
            dict set values "tt slew pin" $name
        }
    }
    dict for {key times} $sums {
        dict set values "$key mean" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $values
}

proc figures {} {
    set values [clock_figures]
    foreach scene $::scenes {
        foreach {check path} {setup max hold min} {
            dict set values "$scene $check" [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]
        }
    }
    scan_enable_free {
        dict set values slew [sta::max_slew_violation_count]
        dict set values capacitance [sta::max_capacitance_violation_count]
    }
    return $values
}

# The functional constraints hold the scan enable at 0, so its nets carry no
# transition. Limits are counted with the case lifted, as sign-off reads them.
proc scan_enable_free {script} {
    set port [get_ports $::env(CTS_SCAN_ENABLE)]
    unset_case_analysis $port
    set code [catch {uplevel 1 $script} result]
    set_case_analysis 0 $port
    return -code $code $result
}

proc report_figures {title values} {
    puts "== $title"
    foreach scene $::scenes {
        puts [format "%s setup %.3f hold %.3f, clock latest %.3f earliest %.3f skew %.3f" $scene \
            [dict get $values "$scene setup"] [dict get $values "$scene hold"] \
            [dict get $values "$scene latest"] [dict get $values "$scene earliest"] \
            [expr {[dict get $values "$scene latest"] - [dict get $values "$scene earliest"]}]]
    }
    puts [format "latest sink at ss %s, worst clock slew at tt %.3f at %s" \
        [dict get $values "ss latest pin"] [dict get $values "tt slew"] [dict get $values "tt slew pin"]]
    puts "pins over max slew [dict get $values slew], over max capacitance [dict get $values capacitance]"
    foreach key [lsort [dict keys $values "* mean"]] {
        puts [format "mean arrival %s %.3f" [string range $key 0 end-5] [dict get $values $key]]
    }
}

proc swap {name master} {
    set inst [get_cells $name]
    if {![dict exists $::originals $name]} {
        dict set ::originals $name [get_property $inst ref_name]
    }
    replace_cell $inst $master
}

proc restore {name} {
    if {![dict exists $::originals $name]} return
    replace_cell [get_cells $name] [dict get $::originals $name]
    dict unset ::originals $name
}

proc changed {} {
    set names {}
    dict for {name master} $::originals {
        if {[get_property [get_cells $name] ref_name] ne $master} {
            lappend names $name
        }
    }
    return $names
}

proc load_pins {name} {
    return [get_pins -of_objects [get_nets -of_objects [output_pin [get_cells $name]]] -filter "direction == input"]
}

# Worst slew of a cell's loads at one scene
proc load_slew {name scene} {
    set worst 0.0
    foreach pin [load_pins $name] {
        set worst [expr {max($worst, [scene_slew $pin $scene])}]
    }
    return $worst
}

# The clock tree cells above a pin, nearest first, through the clock gates
proc tree_above {pin} {
    set cells {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] eq $::env(CTS_GATE_CELL)} {
            set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
            continue
        }
        if {![dict exists $::tree $name]} break
        lappend cells $name
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    return $cells
}

# Clock tree cells, each one's parent and children, and the reference
# registers of the port budgets
proc tree_maps {} {
    set ::reference_pins [lmap key [lsort [array names ::clock_arrival::chosen]] {set ::clock_arrival::chosen($key)}]
    set ::tree [tree_cells]
    set ::tree_parent [dict create]
    set ::tree_children [dict create]
    foreach name [lsort [dict keys $::tree]] {
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set above [tree_above $input]
        if {[llength $above]} {
            dict set ::tree_parent $name [lindex $above 0]
            dict lappend ::tree_children [lindex $above 0] $name
        }
    }
}

# Stand buffer delays at the start, input to output by scene
proc cell_delays {name} {
    set inst [get_cells $name]
    set in [scene_arrivals [get_pins -of_objects $inst -filter "direction == input"]]
    set out [scene_arrivals [output_pin $inst]]
    set delays [dict create]
    foreach scene $::scenes {
        dict set delays $scene [expr {[dict get $out $scene] - [dict get $in $scene]}]
    }
    return $delays
}
proc floor {check scene} {
    set margin [expr {$check eq "setup" ? $::env(POWER_SETUP_MARGIN) : $::env(POWER_HOLD_MARGIN)}]
    return [expr {min([dict get $::before "$scene $check"], $margin)}]
}

# Paths within the port margin of their floor, and the start slack of the
# port paths among them
proc near_paths {scene check} {
    set floor [floor $check $scene]
    return [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -corner $scene \
        -slack_max [expr {$floor + $::env(POWER_PORT_MARGIN) - 1e-4}] -group_path_count 1000 -endpoint_path_count 1]
}

proc port_slacks {} {
    set slacks [dict create]
    foreach scene $::scenes {
        foreach check {setup hold} {
            foreach path_end [near_paths $scene $check] {
                set endpoint [get_full_name [get_property $path_end endpoint]]
                dict set slacks "$scene $check $endpoint" [sta::time_sta_ui [$path_end slack]]
            }
        }
    }
    return $slacks
}

# Pins over their slew or load limit, with the scan enable's case lifted
proc limit_violators {} {
    set pins [dict create]
    scan_enable_free {
        set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -violators
        set text [utl::redirectStringEnd]
    }
    set lines 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} {
            dict set pins $pin 1
            incr lines
        }
    }
    if {$lines < $count} {
        fail "read $lines violators from the check report, the timer counts $count"
    }
    return [dict keys $pins]
}

# Ladder: each cell starts at the first of its sizes and steps up while a
# load's slew at the scene is over the limit or a load pin is over a limit.
# A cell that steps past its last size goes back to its start master.
proc over_limit_drivers {} {
    set drivers [dict create]
    foreach pin [limit_violators] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return $drivers
}

proc ladder {title sizes scene limit} {
    set size [dict create]
    dict for {name list} $sizes {
        dict set size $name 0
        swap $name [lindex $list 0]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set over [over_limit_drivers]
        set stepped 0
        dict for {name index} $size {
            if {![dict exists $over $name] && [load_slew $name $scene] <= $limit} continue
            incr index
            incr stepped
            if {$index < [llength [dict get $sizes $name]]} {
                dict set size $name $index
                swap $name [lindex [dict get $sizes $name] $index]
            } else {
                dict unset size $name
                restore $name
            }
        }
        puts "power: $title pass $pass, $stepped cells stepped up"
        if {!$stepped} {
            return
        }
    }
    fail "$title: cells still stepping up after 8 passes"
}

# Guard: cells changed on what breaks a floor go back to their start masters.
# A scene's worst slack may not end below the smaller of its start value and
# the margin; the latest sink at ss, the skew at each scene and the loads'
# slew and capacitance are held to their targets.

# Changed cells that move a pin's timing: its own cell, the tree above each
# input of that cell, and the cells beside each tree cell on the way, whose
# loads set the arrival there
proc changed_on {pins} {
    set found [dict create]
    foreach object $pins {
        set pin [get_pins -quiet [get_full_name $object]]
        if {$pin eq ""} continue
        set inst [get_cells -of_objects $pin]
        set cells [list [get_full_name $inst]]
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            set above [tree_above $input]
            lappend cells {*}$above
            foreach name $above {
                if {[dict exists $::tree_parent $name]} {
                    lappend cells {*}[dict get $::tree_children [dict get $::tree_parent $name]]
                }
            }
        }
        foreach name $cells {
            if {[dict exists $::originals $name]} {
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}

# The cells to restore, and the number of items that break a floor. Port
# budgets count from a reference register at the mean clock arrival, which
# sign-off picks again on the result, so port paths keep POWER_PORT_MARGIN
# over their floor, and the tree above the reference registers counts too.
proc offenders {} {
    set found [dict create]
    set clock [clock_figures]
    set pins {}
    set problems 0
    if {[dict get $clock "ss latest"] > $::env(POWER_INSERTION_TARGET)} {
        lappend pins [get_pins [dict get $clock "ss latest pin"]]
        incr problems
        puts [format "power: latest sink at ss %.3f ns" [dict get $clock "ss latest"]]
    }
    foreach scene $::scenes {
        if {[dict get $clock "$scene latest"] - [dict get $clock "$scene earliest"] > $::env(POWER_SKEW_TARGET)} {
            lappend pins [get_pins [dict get $clock "$scene latest pin"]] \
                [get_pins [dict get $clock "$scene earliest pin"]]
            incr problems
            puts [format "power: skew at %s %.3f ns" $scene \
                [expr {[dict get $clock "$scene latest"] - [dict get $clock "$scene earliest"]}]]
        }
    }
    foreach scene $::scenes {
        foreach {check path_delay} {setup max hold min} {
            set floor [floor $check $scene]
            foreach path_end [near_paths $scene $check] {
                set ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
                set port_path [expr {[llength [get_ports -quiet [lmap end $ends {get_full_name $end}]]] > 0}]
                set limit $floor
                if {$port_path} {
                    set key "$scene $check [get_full_name [lindex $ends 1]]"
                    set limit [expr {$floor + $::env(POWER_PORT_MARGIN)}]
                    if {[dict exists $::port_start $key]} {
                        set limit [expr {min($limit, [dict get $::port_start $key])}]
                    }
                }
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$slack >= $limit - $::env(POWER_FLOOR_TOLERANCE)} continue
                incr problems
                puts [format "power: %s %s %.3f ns under %.3f ns, %s to %s" $scene $check $slack $limit \
                    [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends 1]]]
                foreach point [get_property $path_end points] {
                    lappend pins [get_property $point pin]
                }
                lappend pins {*}$ends
                if {$port_path} {
                    lappend pins {*}$::reference_pins
                }
            }
        }
    }
    foreach pin [limit_violators] {
        incr problems
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne ""} {
            lappend pins {*}[get_pins -of_objects $net -filter "direction == output"]
        }
    }
    foreach name [changed_on $pins] {
        dict set found $name 1
    }
    return [list [dict keys $found] $problems]
}

proc guard {title} {
    for {set round 1} {$round <= $::env(POWER_GUARD_ROUNDS)} {incr round} {
        lassign [offenders] names problems
        puts "power: $title guard round $round, $problems items below a floor, [llength $names] cells restored"
        if {!$problems} {
            return
        }
        if {![llength $names]} {
            fail "$title: $problems items below a floor, and no changed cell on them"
        }
        foreach name $names {
            restore $name
        }
    }
    lassign [offenders] names problems
    if {$problems} {
        fail "$title: $problems items still below a floor after $::env(POWER_GUARD_ROUNDS) guard rounds"
    }
}
proc family_sizes {master} {
    foreach family $::env(POWER_DATA_FAMILIES) {
        set sizes [split $family ,]
        if {[lsearch -exact $sizes $master] >= 0} {
            return $sizes
        }
    }
    return {}
}
switch $step {
    extract {
        read_three_corners
        read_db $build/$::env(POWER_START).odb
        extract $::env(POWER_TAG)
        exit
    }
    route {
        source $::env(FLOW_DIR)/power_route.tcl
        exit
    }
    check {
        source $::env(FLOW_DIR)/power_check.tcl
        exit
    }
    size {}
    default {
        fail "unknown power step $step"
    }
}

# Timing of the routed database
read_three_corners
read_db $build/$::env(POWER_START).odb
time_extracted before
repair_setup
set before [figures]
set out [open $build/power/before_figures.tcl w]
puts $out [list set before $before]
close $out
report_to $build/6_power_before.rpt {
    report_figures "routed, extracted" $before
}


# Cells that a rejected round names stay as they are
set excluded [dict create]
if {[file exists $build/power/excluded.tcl]} {
    source $build/power/excluded.tcl
    foreach name $excluded_cells {
        dict set excluded $name 1
    }
}
puts "power: [dict size $excluded] cells excluded by earlier rounds"

# Changed cells and their masters at the start
set originals [dict create]
tree_maps
set roles [dict create leaf 0 stand 0 upper 0]
dict for {name role} $tree {
    dict incr roles $role
}
puts "power: clock tree of [dict get $roles leaf] leaves, [dict get $roles stand] stand buffers and [dict get $roles upper] upper cells"


set port_start [port_slacks]
set out [open $build/power/port_start.tcl w]
puts $out [list set port_start $port_start]
close $out
set stands [lsort [dict keys [dict filter $tree value stand]]]
set stands [lmap name $stands {if {[dict exists $excluded $name]} continue; set name}]
set stand_delays [dict create]
foreach name $stands {
    dict set stand_delays $name [cell_delays $name]
}


# Leaves, and then the upper cells that drive only leaves and stand buffers,
# take the smallest inverter whose loads keep their typical slew under
# POWER_CLOCK_SLEW.
set sizes [dict create]
foreach name [lsort [dict keys [dict filter $tree value leaf]]] {
    if {[dict exists $excluded $name]} continue
    dict set sizes $name $::env(POWER_LEAF_CELLS)
}
ladder leaves $sizes tt $::env(POWER_CLOCK_SLEW)
set sizes [dict create]
foreach name [lsort [dict keys [dict filter $tree value upper]]] {
    if {[dict exists $excluded $name] || ![dict exists $tree_children $name]} continue
    set lowest 1
    foreach child [dict get $tree_children $name] {
        if {[dict get $tree $child] eq "upper"} {
            set lowest 0
        }
    }
    if {$lowest && [get_property [get_cells $name] ref_name] ni $::env(POWER_UPPER_CELLS)} {
        dict set sizes $name $::env(POWER_UPPER_CELLS)
    }
}
ladder "lowest upper level" $sizes tt $::env(POWER_CLOCK_SLEW)

# Stand buffers: the candidate whose delay at each scene comes nearest the
# stand buffer's own, within POWER_STAND_TOLERANCE
foreach name $stands {
    set best ""
    set best_error $::env(POWER_STAND_TOLERANCE)
    foreach master $::env(POWER_STAND_CELLS) {
        swap $name $master
        set delays [cell_delays $name]
        set error 0.0
        foreach scene $::scenes {
            set error [expr {max($error, abs([dict get $delays $scene] - [dict get $stand_delays $name $scene]))}]
        }
        if {$error <= $best_error && [load_slew $name tt] <= $::env(POWER_CLOCK_SLEW)} {
            set best $master
            set best_error $error
        }
    }
    if {$best eq ""} {
        restore $name
    } else {
        swap $name $best
    }
}
set after_tree [figures]
report_figures "tree resized, before timing guard" $after_tree
puts "power: [llength [changed]] tree cells resized"

guard "clock tree"
set after_tree [figures]
set tree_changed [llength [changed]]
report_figures "clock tree resized" $after_tree

# Data buffers of drive POWER_DATA_FROM and up, with POWER_DATA_SLACK of
# setup slack, take the smallest size of their family whose loads see at
# most POWER_DATA_SLEW at ss. Smaller buffers save too little to be routed
# again.
set sizes [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $tree $name] || [dict exists $excluded $name]} continue
    set master [get_property $inst ref_name]
    set family [family_sizes $master]
    if {![llength $family]} continue
    if {![regexp {_(\d+)$} $master -> drive] || $drive < $::env(POWER_DATA_FROM)} continue
    set pin [output_pin $inst]
    if {[llength [get_property $pin clocks]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $::env(POWER_DATA_SLACK)} continue
    dict set sizes $name [lrange $family 0 [lsearch -exact $family $master]-1]
}
ladder "data buffers" $sizes ss $::env(POWER_DATA_SLEW)
guard "data buffers"
set after [figures]
report_figures "clock tree and data buffers resized" $after

# The changes, for the route session
set names [lsort [changed]]
set out [open $build/power/changes.tcl w]
puts $out "# Generated by flow/power.tcl: instance, start master, new master"
puts $out "set changes {"
foreach name $names {
    puts $out [list $name [dict get $originals $name] [get_property [get_cells $name] ref_name]]
}
puts $out "}"
close $out
report_to $build/6_power_size.rpt {
    report_figures "routed, extracted" $before
    report_figures "resized, nets as extracted" $after
    puts "power: $tree_changed clock tree cells and [expr {[llength $names] - $tree_changed}] data cells resized"
    set counts [dict create]
    foreach name $names {
        dict incr counts "[dict get $originals $name] -> [get_property [get_cells $name] ref_name]"
    }
    dict for {change count} $counts {
        puts [format "%6d %s" $count $change]
    }
}
