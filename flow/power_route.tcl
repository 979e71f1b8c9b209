# Resized cells keep their origins, and every net on them is routed again
# in its old guides. A net that keeps its wires is not completed by the
# router where the resized cell's pin moved (power-4 and power-5: pins not
# visited), so input nets lose their wires too.
read_db $build/$::env(POWER_START).odb
set block [ord::get_db_block]
source $build/power/changes.tcl

set nets [dict create]
set resized 0
foreach {name start master} $changes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $start} {
        fail "$name is not a $start in the start database"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        fail "$name could not take $master"
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "power: $resized cells resized, [dict size $nets] nets routed again"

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
# The nets keep the guides of their first route. An incremental global
# route among the routed wires ended with 597 of overflow in power-2 and
# sent the changed nets round it (a leaf net from 0.060 to 0.194 pF, a
# buf_12's load from 0.21 to 0.50 pF at ss), so it starts only after the
# change, with nothing to route, for the antenna repair to use.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
utl::teeStringBegin
global_route -end_incremental -verbose -allow_congestion
set congestion [overflow [utl::teeStringEnd]]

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

# The detailed router refuses guides that the incremental global route
# marked congested (DRT-0352), so the marks come off before each antenna
# round's route.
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

# Detailed route, and antenna rounds of one repair iteration and a route.
# The rerouted nets of power-1 left 122 nets over the antenna ratio.
set route_options [list -output_drc $build/6_power_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $::env(ANTENNA_ROUTE_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_decap
    puts "power: [clear_congested_guides] congested guides cleared"
    detailed_route {*}$route_options
}

set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/6_power_antennas.rpt]
set routed [design_is_routed -verbose]
report_to $build/6_power_route.rpt {
    puts "power: $resized cells resized, [dict size $nets] nets routed again"
    puts "global route overflow $congestion"
    puts "router violations $violations"
    puts "antenna violations $antennas"
    puts "routed [expr {$routed ? "yes" : "no"}]"
}
if {$violations || $antennas || !$routed} {
    write_db $build/6_power_failed.odb
    fail "the power route left $violations router violations and $antennas antenna violations (routed: $routed)"
}
write_db $build/6_eco.odb
