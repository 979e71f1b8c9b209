# Floorplan: outline, macros, rows, taps, pins and scan flops
source $::env(FLOW_DIR)/common.tcl

read_kit_lef
read_corners
read_verilog $build/1_synth.v
link_design $::env(SYNTH_TOP)
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# Step upward to the next multiple of step above origin.
proc snap_up {value step {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# Core size from the synthesized cell area and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap_up [expr {sqrt($core_target / $aspect)}] $row_height]
set core_width [snap_up [expr {$core_height * $aspect}] $site_width]
if {$::env(CORE_ROWS) ne ""} {
    set core_height [expr {$::env(CORE_ROWS) * $row_height}]
    set core_width [expr {$::env(CORE_SITES) * $site_width}]
}

# The die is exactly 3:2, on a 0.02 um step in height.
set margin $::env(CORE_MARGIN)
set die_height [snap_up [expr {max($core_height + 2 * $margin, ($core_width + 2 * $margin * $aspect) / $aspect)}] 0.02]
set die_width [expr {$die_height * $aspect}]
set core_x [snap_up [expr {($die_width - $core_width) / 2.0}] $site_width]
set core_y [snap_up [expr {($die_height - $core_height) / 2.0}] $row_height]
if {$core_x + $core_width > $die_width - $margin || $core_y + $core_height > $die_height - $margin} {
    set core_x [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
    set core_y [expr {floor(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_target $::env(CORE_UTILIZATION)]
puts [format "Floorplan: core %.2f x %.2f um (%.0f um2, %.1f%%), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macros: pass 1 in two rows of two at the south-west, pass 2 in two rows of
# three at the north. Lower rows stand in R0 and upper rows in MX, so that both
# read sides (dout1, the top edge in R0) face the channel between them.
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set sram [$db findMaster $::env(SRAM_MASTER)]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set pitch $::env(MACRO_Y_PITCH)
set offset $::env(MACRO_Y_OFFSET)

proc top_edge_above {bottom} {
    return [snap_up [expr {$bottom + $::sram_height}] $::pitch $::offset]
}

proc top_edge_below {top} {
    return [expr {$::offset + floor(($top - $::offset) / $::pitch + 1e-9) * $::pitch}]
}

# Pass 1 stands on the south write channel and pass 2 hangs from the north
# one. The gap between the groups, itself a write channel for both, takes
# what the core height leaves, and any height beyond its planned width goes
# to the two outer write channels.
set row_top(1,0) [top_edge_above [expr {$core_ly + $::env(WRITE_CHANNEL)}]]
set row_top(1,1) [top_edge_above [expr {$row_top(1,0) + $::env(READ_CHANNEL)}]]
set row_top(2,1) [top_edge_below [expr {$core_uy - $::env(WRITE_CHANNEL)}]]
set row_top(2,0) [top_edge_below [expr {$row_top(2,1) - $sram_height - $::env(READ_CHANNEL)}]]
set group_gap [expr {$row_top(2,0) - $sram_height - $row_top(1,1)}]
if {$group_gap < $::env(WRITE_CHANNEL)} {
    fail [format "the macro columns need %.1f um more core height" [expr {$::env(WRITE_CHANNEL) - $group_gap}]]
}
set shift [expr {floor(max(0.0, $group_gap - $::env(GROUP_GAP)) / 2.0 / $pitch) * $pitch}]
foreach row {0 1} {
    set row_top(1,$row) [expr {$row_top(1,$row) + $shift}]
    set row_top(2,$row) [expr {$row_top(2,$row) - $shift}]
}
set group_gap [expr {$row_top(2,0) - $sram_height - $row_top(1,1)}]
puts [format "Floorplan: write channels %.2f and %.2f um, read channels %.2f um, %.2f um between the groups" \
    [expr {$row_top(1,0) - $sram_height - $core_ly}] [expr {$core_uy - $row_top(2,1)}] \
    [expr {$row_top(1,1) - $sram_height - $row_top(1,0)}] $group_gap]

set group_x(1) $::env(PASS1_X)
set group_x(2) $::env(PASS2_X)
set group_columns(1) 2
set group_columns(2) 3
set placed 0
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)
        || ![regexp {^u_pass([12])[./]g_macro\\?\[(\d+)\\?\][./]u_sram[./]u_macro$} $name -> pass index]} {
        fail "unexpected macro $name ([[$inst getMaster] getName])"
    }
    set column [expr {$index % $group_columns($pass)}]
    set row [expr {$index / $group_columns($pass)}]
    set x [snap_up [expr {$core_lx + $group_x($pass)}] $site_width $core_lx]
    for {set left 0} {$left < $column} {incr left} {
        set x [snap_up [expr {$x + $sram_width + $::env(MACRO_GAP)}] $site_width $core_lx]
    }
    set y [expr {$row_top($pass,$row) - $sram_height}]
    set orient [expr {$row == 0 ? "R0" : "MX"}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Macro %s: %s at (%.3f, %.3f), top edge %.3f" $name $orient $x $y $row_top($pass,$row)]
    set macro_box($pass,$row,$column) [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
    incr placed
}
if {$placed != 10} {
    fail "found $placed SRAM macros, expected 10"
}

# Taps, with rows cut around the macros
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_ROW_MIN)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# The placer would fill the narrow channels between macros standing side by
# side, and routing then overflows at their mouths. Repair buffers may still
# go there.
if {$::env(CHANNEL_SOFT_BLOCKAGE)} {
    foreach key [array names macro_box] {
        lassign [split $key ,] pass row column
        set right "$pass,$row,[expr {$column + 1}]"
        if {![info exists macro_box($right)]} continue
        lassign $macro_box($key) lx ly ux uy
        set next_lx [lindex $macro_box($right) 0]
        set blockage [odb::dbBlockage_create $block [dbu $ux] [dbu $ly] [dbu $next_lx] [dbu $uy]]
        $blockage setSoft
    }
}

# Pins, grouped by interface on their edges
proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" $name -> bus bit]} {
            lappend names [list $name [expr {$bit eq "" ? -1 : $bit}]]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -index 0 $names]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

proc interface {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [ports_matching $pattern]
        if {![llength $found]} {
            fail "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

set pixel_in [interface {s_axis_tdata s_axis_tvalid s_axis_tuser s_axis_tlast}]
set pixel_out [interface {m_axis_tdata m_axis_tvalid m_axis_tuser m_axis_tlast}]
set axil [interface {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
    s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr
    s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready}]
set south [interface {scan_in clk rst_n scan_en cfg_rst_n cfg_clk scan_out}]
set all_ports [llength [$block getBTerms]]
if {[llength $pixel_in] + [llength $pixel_out] + [llength $axil] + [llength $south] != $all_ports} {
    fail "the interfaces do not cover all $all_ports ports"
}

# Pixels enter level with the pass-1 read channel.
set channel_ly [expr {$row_top(1,0) + 10}]
set channel_uy [expr {$row_top(1,1) - $sram_height - 10}]
set east_center [expr {$core_ly + $::env(PIN_EAST_CENTER) * ($core_uy - $core_ly)}]
set east_half [expr {$::env(PIN_EAST_SPAN) / 2.0}]
set axil_lx [expr {[lindex $macro_box(2,1,2) 2] + $::env(MACRO_GAP)}]
set axil_ux [expr {$core_ux - $::env(MACRO_GAP)}]
set south_center [expr {($core_lx + $core_ux) / 2.0}]
set south_half [expr {$::env(PIN_SOUTH_SPAN) / 2.0}]

set_io_pin_constraint -group -order -pin_names $pixel_in \
    -region [format "left:%.2f-%.2f" $channel_ly $channel_uy]
set_io_pin_constraint -group -order -pin_names $pixel_out \
    -region [format "right:%.2f-%.2f" [expr {$east_center - $east_half}] [expr {$east_center + $east_half}]]
set_io_pin_constraint -group -order -pin_names $axil \
    -region [format "top:%.2f-%.2f" $axil_lx $axil_ux]
set_io_pin_constraint -group -order -pin_names $south \
    -region [format "bottom:%.2f-%.2f" [expr {$south_center - $south_half}] [expr {$south_center + $south_half}]]
place_pins -hor_layers $::env(PIN_LAYER_EAST_WEST) -ver_layers $::env(PIN_LAYER_NORTH_SOUTH) \
    -min_distance $::env(PIN_MIN_DISTANCE)

# One tie cell for each constant pin, placed beside it
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_CELL)/LO
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_CELL)/HI
# Ties of macro pins land inside the macro, so global placement finds them a place.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TIE_CELL)} {
        $inst setPlacementStatus NONE
    }
}

# Scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

check_constraints $build/2_floorplan_constraints.rpt
report_to $build/2_floorplan.rpt {
    report_design_area
    puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
        $die_width $die_height $core_width $core_height $core_lx $core_ly]
    puts [format "synthesized cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
write_stage 2_floorplan
