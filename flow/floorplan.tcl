# ------------------------------------------------------------------
# floorplan.tcl -- outline, macros, pins, keep-outs and taps
# ------------------------------------------------------------------
source flow/common.tcl
set stage floorplan
file mkdir $build_dir/$stage

read_views
read_verilog $build_dir/synth/$design_name.v
link_design $design_name
read_constraints
check_constraints $stage

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value grid {mode round}} {
    set steps [expr {double($value) / $grid}]
    switch $mode {
        floor   { set steps [expr {floor($steps + 1e-6)}] }
        ceil    { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $grid}]
}

# ------------------------------------------------------------------
# Cell area by unit, scan flops in
# ------------------------------------------------------------------
set unit_area [dict create top 0.0]
foreach unit $synth_units {
    dict set unit_area $unit 0.0
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^(DFFHQNx[1-3])(_ASAP7_75t_.*)$} [$master getName] -> flop suffix]} {
        set master [$db findMaster [dict get $scan_flop_map $flop]$suffix]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set unit top
    regexp {^\\?(u_[a-z]+)[./]} [$inst getName] -> unit
    if {![dict exists $unit_area $unit]} { set unit top }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# ------------------------------------------------------------------
# Macros by role, found by master and instance name
# ------------------------------------------------------------------
set macro_roles {
    ebuf       fakeram7_128x64  *u_ebuf?u_ram?u_macro
    acc_even   fakeram7_128x64  *u_acc?u_ram_even?u_macro
    acc_odd    fakeram7_128x64  *u_acc?u_ram_odd?u_macro
    grid_0     fakeram_256x64   *u_trk?u_grid_0?u_macro
    grid_1     fakeram_256x64   *u_trk?u_grid_1?u_macro
    grid_2     fakeram_256x64   *u_trk?u_grid_2?u_macro
    grid_3     fakeram_256x64   *u_trk?u_grid_3?u_macro
    cap_pol0   fakeram_256x128  *u_cap?u_ram_pol0?u_macro
    cap_pol1   fakeram_256x128  *u_cap?u_ram_pol1?u_macro
    cov        fakeram_256x64   *u_cov?u_ram?u_macro
}
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend all_macros $inst }
}
foreach {role master pattern} $macro_roles {
    set found {}
    foreach inst $all_macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$role: [llength $found] instances of $master match $pattern"
    }
    set macro($role) [lindex $found 0]
}
if {[llength $all_macros] != [llength [array names macro]]} {
    error "[llength $all_macros] macros in the netlist, [llength [array names macro]] placed by role"
}

# ------------------------------------------------------------------
# Outline from the starting utilization
# ------------------------------------------------------------------
# Taps stand every two tap distances along a row, staggered between
# rows, with about three endcaps a row where the macros split it.
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_area  [expr {($cell_area + $macro_area) / $target_utilization}]
foreach pass {1 2} {
    set row_length [expr {2 * sqrt($core_area)}]
    set tap_share  [expr {$tap_area / $row_height * (0.5 / $tap_distance + 3.0 / $row_length)}]
    set core_area  [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
}

# A 4:1 core in whole rows, and margins of the same ratio so that the
# die is 4:1 as well
set core_height [snap [expr {sqrt($core_area / $outline_aspect)}] $row_height]
set core_width  [expr {$outline_aspect * $core_height}]
set margin_y    $core_margin
set margin_x    [expr {$outline_aspect * $core_margin}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set floorplan_case [expr {$core_height >= $tall_core_height ? "tall" : "short"}]
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    set floorplan_case $::env(FLOORPLAN_CASE)
}
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, case %s" \
    $cell_area $macro_area $core_width $core_height $floorplan_case]
if {$floorplan_case ni {tall short}} {
    error "floorplan case $floorplan_case is neither tall nor short"
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# West to east layout
# ------------------------------------------------------------------
# Each item is a logic gap or a macro column. A gap takes the listed
# share of each unit's cells and is at least its minimum wide. The
# widths of the gaps follow one common density, found by bisection.
# Rows narrower than the minimum segment lose their taps, so a gap
# beside a macro is either that wide or two halos, where the rows vanish.
set macro_width  [expr {[[$macro(grid_0) getMaster] getWidth] / double($dbu)}]
set keep_apart   [expr {$min_row_segment + 2 * $macro_halo}]
set back_to_back [expr {2 * $macro_halo}]
set cap_length   [expr {[[$macro(cap_pol0) getMaster] getHeight] / double($dbu)}]
# Macros stacked in one column stand two halos apart. Abutted, the upper
# SRAM's lowest M4 data pin lay on the shared edge, and the detailed
# route of r28 ended with three M4 spacing violations there, one at each
# stacked pair. The gap is a whole number of M4 track pitches.
set stack_gap    [expr {2 * $macro_halo}]
set ebuf_area    [expr {([[$macro(ebuf) getMaster] getWidth] / double($dbu) + 2 * $macro_halo) * ([[$macro(ebuf) getMaster] getHeight] / double($dbu) + $macro_halo)}]

if {$floorplan_case eq "tall"} {
    set items [list \
        gap  west       {top 1.0 u_regs 1.0}              $keep_apart    0 \
        col  acc        {acc_even acc_odd}                 MY             0 \
        gap  acc_logic  {u_acc 1.0}                        $keep_apart    0 \
        col  grid_a     {grid_0 grid_1}                    MY             0 \
        gap  update     {u_trk 1.0}                        $grid_channel  0 \
        col  grid_b     {grid_2 grid_3}                    R0             0 \
        gap  projection {u_seq 1.0 u_ebuf 1.0 u_proj 1.0}  $keep_apart    $ebuf_area \
        col  cap_a      {cap_pol0}                         MY             0 \
        gap  capture    {u_cap 1.0 u_cov 0.5}              $macro_channel 0 \
        col  cap_b      {cap_pol1}                         R0             0 \
        gap  covariance {u_cov 0.5}                        $keep_apart    0 \
        col  cov        {cov}                              R0             0 \
        gap  east       {u_sinr 1.0 u_out 1.0}             $keep_apart    0 ]
} else {
    # The accumulator column turns its pins west to the register port
    # region and stands back to back with the first bank. The covariance
    # RAM faces the covariance logic between the turned capture RAMs.
    set turned_width [expr {$cap_length + 2 * $macro_halo}]
    set turned_area  [expr {2 * $turned_width * ($macro_width + $macro_halo)}]
    set items [list \
        gap  west       {top 1.0 u_regs 1.0 u_acc 1.0}    $keep_apart    0 \
        col  acc        {acc_even acc_odd}                 R0             0 \
        gap  acc_back   {}                                 $back_to_back  0 \
        col  grid_a     {grid_0}                           MY             0 \
        gap  update_a   {u_trk 0.25}                       $keep_apart    0 \
        col  grid_b     {grid_1}                           R0             0 \
        gap  update     {u_trk 0.5}                        $keep_apart    0 \
        col  grid_c     {grid_2}                           MY             0 \
        gap  update_c   {u_trk 0.25}                       $keep_apart    0 \
        col  grid_d     {grid_3}                           R0             0 \
        gap  projection {u_seq 1.0 u_ebuf 1.0 u_proj 1.0}  $keep_apart    $ebuf_area \
        gap  capture    {u_cap 1.0 u_cov 1.0}              $turned_width  $turned_area \
        gap  cov_back   {}                                 $back_to_back  0 \
        col  cov        {cov}                              R0             0 \
        gap  east       {u_sinr 1.0 u_out 1.0}             $keep_apart    0 ]
}

proc gap_widths {items density} {
    set widths {}
    foreach {kind name shares minimum fixed_area} $items {
        if {$kind ne "gap"} { continue }
        set area $fixed_area
        foreach {unit share} $shares {
            set area [expr {$area + $share * [dict get $::unit_area $unit] / $density}]
        }
        dict set widths $name [expr {max($minimum, $area / $::core_height)}]
    }
    return $widths
}

set column_total 0.0
foreach {kind name shares minimum fixed_area} $items {
    if {$kind eq "col"} {
        set column_total [expr {$column_total + $macro_width}]
    }
}
set low 0.05
set high 1.0
for {set step 0} {$step < 60} {incr step} {
    set density [expr {($low + $high) / 2}]
    set total [tcl::mathop::+ {*}[dict values [gap_widths $items $density]]]
    if {$total + $column_total > $core_width} { set low $density } else { set high $density }
}
set widths [gap_widths $items $high]
set spare  [expr {$core_width - $column_total - [tcl::mathop::+ {*}[dict values $widths]]}]
if {$spare < -0.01} {
    error [format "macros and minimum gaps need %.1f um more than the core width" [expr {-$spare}]]
}
dict set widths east [expr {[dict get $widths east] + $spare}]
puts [format "logic density in the gaps %.3f" $high]

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------
# Origins on the M4 track pitch in y, so that the pins meet tracks, and
# on the site and M5 pitch in x
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set y_grid 0.048
set x_grid 0.432

proc place_role {role x y orient {mode ceil}} {
    set inst $::macro($role)
    set x [snap $x $::x_grid]
    set y [snap $y $::y_grid $mode]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set halo [um $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "%-10s %-36s %-6s %8.3f %8.3f" $role [$inst getName] $orient $x $y]
}

# A stack sits centred when both rows above and below stay usable,
# otherwise on the south edge.
proc stack_base {height} {
    set free [expr {$::core_height - $height}]
    if {$free / 2 >= $::keep_apart} {
        return [expr {$::core_y0 + $free / 2}]
    }
    return $::core_y0
}

set region_x [dict create]
set x $core_x0
foreach {kind name shares minimum fixed_area} $items {
    if {$kind eq "gap"} {
        dict set region_x $name [list $x [expr {$x + [dict get $widths $name]}]]
        set x [expr {$x + [dict get $widths $name]}]
        continue
    }
    set orient $minimum
    set height [expr {($stack_gap) * ([llength $shares] - 1)}]
    foreach role $shares {
        set height [expr {$height + [[$macro($role) getMaster] getHeight] / double($dbu)}]
    }
    set y [stack_base $height]
    foreach role $shares {
        place_role $role $x $y $orient
        set y [expr {[[$macro($role) getBBox] yMax] / double($dbu) + $stack_gap}]
    }
    dict set region_x $name [list $x [expr {$x + $macro_width}]]
    set x [expr {$x + $macro_width}]
}

# Estimate RAM on the north edge, centred over the projection
lassign [dict get $region_x projection] x0 x1
set ebuf_width [expr {[[$macro(ebuf) getMaster] getWidth] / double($dbu)}]
set ebuf_height [expr {[[$macro(ebuf) getMaster] getHeight] / double($dbu)}]
place_role ebuf [expr {($x0 + $x1 - $ebuf_width) / 2}] [expr {$core_y1 - $ebuf_height}] R0 floor

# Short core: capture RAMs turned along the north and south edges, pins
# toward the covariance logic between them
if {$floorplan_case eq "short"} {
    lassign [dict get $region_x capture] x0 x1
    set x [expr {($x0 + $x1 - $cap_length) / 2}]
    place_role cap_pol0 $x [expr {$core_y1 - $macro_width}] R90 floor
    place_role cap_pol1 $x $core_y0 R270
}

check_macros

# ------------------------------------------------------------------
# Keep-outs and taps
# ------------------------------------------------------------------
# Rows inside the halo are cut, and slivers under the minimum segment
# are dropped, so that every row left can hold its taps.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $min_row_segment

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc edge_span {region {from 0.0} {to 1.0}} {
    lassign [dict get $::region_x $region] x0 x1
    return [format "%.3f-%.3f" [expr {$x0 + $from * ($x1 - $x0)}] [expr {$x0 + $to * ($x1 - $x0)}]]
}

# The span stops short of its ends, because the macros beside it snap
# to the placement grid and can reach a little into the region.
set_io_pin_constraint -region top:[edge_span projection 0.02 0.98] \
    -pin_names [ports {est_valid est_ready est_sop est_eop est_data*}]
set_io_pin_constraint -region bottom:[edge_span east 0.5 1.0] \
    -pin_names [ports {rpt_valid rpt_ready rpt_last rpt_data*}]
set_io_pin_constraint -region left:* \
    -pin_names [ports {reg_* clk rst_n scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------
set channel [open $build_dir/$stage/regions.txt w]
puts $channel "case $floorplan_case"
dict for {name span} $region_x {
    puts $channel [format "%-12s %8.3f %8.3f" $name {*}$span]
}
close $channel

write_db $build_dir/$stage/$design_name.odb
stage_report $stage [list case $floorplan_case density_in_gaps [format %.3f $high]]
