# ------------------------------------------------------------------
# eco.tcl -- timing repair on the routed database
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set stage eco
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage detail_route
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer

# The hold cells are freed for the hold repair only. Freed before the
# design repair (up to r33), they served it as repeaters: an HB1xp67
# driving 29.6 fF at 696 ps of slew held the worst routed path of r33
# after its ECO route (-294.1 ps).
dont_use_cells
set block [ord::get_db_block]

proc worst_slacks {} {
    set slacks {}
    foreach {corner side} {slow max fast min} {
        lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
    return $slacks
}

# Routed parasitics, and the port reference read on them. They are the
# detailed route stage's SPEF, read for each corner. Extraction in this
# session rewrote every routed wire that the database then kept: the
# ECO database of r28 held 1.69 million wire entries against the routed
# database's 9.17 million, and its ECO route began with 794,954
# violations at a tenth of its first iteration.
unique_net_names
foreach corner $corners {
    read_spef -corner $corner $build_dir/detail_route/$design_name.spef
}
read_constraints
lassign [worst_slacks] setup_before hold_before
puts "routed: setup $setup_before ps at SS, hold $hold_before ps at FF"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints_before.txt

# Cells as routed, to find what the repair changes
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets that the ECO touches get new global routes, and the other nets
# keep their wires
global_route -start_incremental

# ------------------------------------------------------------------
# Leaf clock gates
# ------------------------------------------------------------------
# A leaf gate copy drives its registers without a buffer, and on the
# routed wires of r33 the clock pin slew at TT reached 69.5 ps against
# the 60 ps limit at 66 pins, below 8 of the 1,875 gates (21 to 24
# sinks each). Each ICGx5 copy whose sinks see more than
# eco_leaf_slew at SS tries the stronger gates of the same function
# and, where the cell that drives its clock pin is a buffer or delay
# cell with no other load, stronger drivers of that pin; the routed
# wires of the detailed route are kept in this timing. The option
# taken keeps every sink's arrival at SS inside the arrival window
# that the domain's flip-flops had before, reaches eco_leaf_target at
# the sinks if any option does (eco_leaf_cap otherwise), and moves the
# sinks' mean arrival least. The same sinks read 1.25 to 1.33 times
# their TT slew at SS on the r33 wires, so 62 ps at SS stands for
# about 48 ps at TT. r34 made every such copy ICGx8DC with no other
# choice: its HB1xp67 drivers passed 133.7 ps of slew, and the wider
# gates were legalised up to 19 um away (u_proj word 29's from
# (6.6, 80.7) to (22.5, 90.2) um); clock skew rose from 56.7 to
# 127.9 ps at SS. The swapped cells now keep their places (below).
set eco_leaf_slew    66
set eco_leaf_target  62
set eco_leaf_cap     70
set eco_leaf_gates   {ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set eco_leaf_drivers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
proc pin_stats {pins} {
    set worst 0.0
    set sum 0.0
    set n 0
    set early 1e9
    set late 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        if {$slew eq "" || $arrival eq ""} { continue }
        set worst [expr {max($worst, $slew)}]
        set early [expr {min($early, $arrival)}]
        set late  [expr {max($late, $arrival)}]
        set sum   [expr {$sum + $arrival}]
        incr n
    }
    if {$n == 0} { return {} }
    return [list $worst [expr {$sum / $n}] $early $late]
}
proc gate_sinks {inst} {
    set gated [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    return [get_pins -of_objects $gated -filter "direction == input"]
}
# Arrival window of each clock's flip-flops at SS, before any change
foreach clock {clk reg_clk} {
    set window($clock) {1e9 0.0}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { continue }
        lassign $window($clock) early late
        set window($clock) [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    }
    puts [format "eco: %s flip-flop clock arrival window at SS %.1f to %.1f ps" $clock {*}$window($clock)]
}
set leaf_gates_swapped 0
set leaf_drivers_swapped 0
set leaf_cells {}
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate_leaf_master"] {
    set sinks [gate_sinks $inst]
    set before [pin_stats $sinks]
    if {$before eq "" || [lindex $before 0] <= $eco_leaf_slew} { continue }
    set name [get_full_name $inst]
    set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    if {![info exists window($clock)]} { continue }
    lassign $window($clock) early late
    set clock_pin [get_pins $name/CLK]
    set driver_pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    set driver_master [get_property $driver ref_name]
    set drivers [list $driver_master]
    if {[llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]] == 1 &&
        [get_property [lindex [get_lib_cells */$driver_master] 0] is_buffer]} {
        lappend drivers {*}$eco_leaf_drivers
    }
    set options {}
    foreach gate_master $eco_leaf_gates {
        foreach drive_master $drivers {
            replace_cell $inst $gate_master
            replace_cell $driver $drive_master
            set after [pin_stats $sinks]
            lassign $after slew mean first last
            if {$first >= $early && $last <= $late} {
                lappend options [list $gate_master $drive_master $slew [expr {abs($mean - [lindex $before 1])}]]
            }
        }
    }
    replace_cell $inst $clock_gate_leaf_master
    replace_cell $driver $driver_master
    set choice {}
    foreach limit [list $eco_leaf_target $eco_leaf_cap] {
        set fit {}
        foreach option $options {
            if {[lindex $option 2] <= $limit} { lappend fit $option }
        }
        if {$fit ne ""} {
            set choice [lindex [lsort -real -index 3 $fit] 0]
            break
        }
    }
    if {$choice eq ""} {
        set choice [lindex [lsort -real -index 2 $options] 0]
    }
    if {$choice eq "" || [lindex $choice 2] >= [lindex $before 0] - 2.0} {
        puts [format "eco: leaf gate %s kept, %.1f ps at its sinks at SS, no better option in the window" $name [lindex $before 0]]
        continue
    }
    lassign $choice gate_master drive_master slew shift
    if {$gate_master ne $clock_gate_leaf_master} {
        replace_cell $inst $gate_master
        lappend leaf_cells [sta::sta_to_db_inst $inst]
        incr leaf_gates_swapped
    }
    if {$drive_master ne $driver_master} {
        replace_cell $driver $drive_master
        lappend leaf_cells [sta::sta_to_db_inst $driver]
        incr leaf_drivers_swapped
    }
    puts [format "eco: leaf gate %s %s, driver %s %s: sink slew %.1f -> %.1f ps at SS, mean arrival moved %.1f ps" \
        $name $gate_master [get_full_name $driver] $drive_master [lindex $before 0] $slew $shift]
}
puts "eco: $leaf_gates_swapped leaf clock gates and $leaf_drivers_swapped of their drivers resized"

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every input port meets a buffer first. The flow inserts none of its
# own, and the repairs buffered every port but reg_req, which met an
# AND5x1 directly on the r33 layout.
set eco_port_buffer BUFx4f_ASAP7_75t_R
set ports_buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            set bare 1
        }
    }
    if {$bare} {
        set name [$bterm getName]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell $eco_port_buffer -net [$net getName] \
            -buffer_name port_buffer_[regsub -all {[][]} $name _] -location [list $x $y]
        puts "eco: buffer at port $name"
        incr ports_buffered
    }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Margins for what the ECO route costs. It routes every net again, and
# on r34 the ECO's own timing of setup -23.7 ps and hold +5.0 ps read
# -54.0 ps and -8.8 ps after it, and 41 pins came out 0.3% to 3.9% over
# the 320 ps slew limit at SS. The setup margin is that cost rounded
# up, the slew margin about twice it (percent). r34's worst hold
# endpoints sat below a leaf gate that legalisation had moved 16 um
# (u_proj word 53), which the gates no longer are; a 20 ps hold margin
# found 18,289 endpoints to repair at FF (r35, stopped), against 454
# at 5 ps, so the margin is doubled to 10 ps.
#
# Nets that the repair makes have no routed parasitics, and the
# session sets no estimate for them (EST-0027: wire load models, of
# which the kit has none), so they are timed with no wire at all. On
# r35 the enable net of the SINR engine's gate copies, which the design
# repair had buffered with one BUFx24 for 26 loads, read 397.2 ps of
# slew once routed on 218 um of M2 to M4. A second design repair, after
# the timing repairs, therefore takes the placement estimate as its
# parasitics source, set without estimating the routed nets, which keep
# their SPEF (a trial on r35's routed database: the worst slack and an
# untouched SRAM input's slew unchanged). That estimate takes M2's
# resistance and capacitance, whose product is 1.53 times M3's: r35's
# routed slews on such nets ran 1.5 to 1.8 times their placement
# estimate on M3 (397.2 against 260.2 ps at the gate copy
# u_cell_7_1_33), and its slew margin of 20% covers the rest. The
# timing repairs come first, on the routed source as up to r35: under
# the placement source every net that they touched was estimated on M2
# again, and the setup repair went from -87.1 to -113.8 ps (r37, first
# start, stopped before its route); the source cannot be set back (a
# detailed routing source made the setup repair look for global routes,
# RSZ-0074, second start).
set eco_setup_tns_percent 50
set eco_setup_passes      6
set eco_setup_margin      30
set eco_hold_margin       10
set eco_routed_slew_margin 8
set eco_slew_margin       20
set eco_estimate_layer    M2
set eco_max_displacement  {40 10}
repair_design -slew_margin $eco_routed_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
dont_use_cells
lassign [worst_slacks] setup_repaired hold_repaired
puts "eco: after the timing repairs: setup $setup_repaired ps at SS, hold $hold_repaired ps at FF"
set_wire_rc -signal -layer $eco_estimate_layer
est::set_parasitics_src placement
repair_design -slew_margin $eco_slew_margin
lassign [worst_slacks] setup_estimated hold_estimated
puts "eco: after the design repair on estimates: setup $setup_estimated ps at SS, hold $hold_estimated ps at FF"

# The estimate repair's buffers land on timing paths too (r38: setup
# +30.1 to -60.0 ps and hold +10.0 to -21.0 ps), so both timing repairs
# run once more on the same estimates
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
dont_use_cells
lassign [worst_slacks] setup_final hold_final
puts "eco: after the timing repairs on estimates: setup $setup_final ps at SS, hold $hold_final ps at FF"

# ------------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------------
# An output port whose driver also drives logic inside the block gets a
# buffer of its own at the port, so that the port's load reaches no
# inner path. On r39 rpt_last and rpt_valid were driven by INVx1 cells
# with inner loads, and their output delays in the Liberty abstract
# came out up to 5.55 ps early against flat timing at 12 fF (limit
# 5 ps); on the placed database of r41 est_ready and reg_ack have inner
# loads too. The port keeps its net name, and the driver's net is
# renamed. The resizer's insert_buffer takes no port as a load
# (STA-0100), so the buffer is connected in the database, after the
# repairs: in a trial of the repair on the global route's estimate, the
# design repair after such buffers stopped with SIGSEGV in
# GlobalRouter::getPinGridPositions (r41; on which net was not read). As a new cell the buffer is
# legalised with the others below, and the incremental route takes its
# nets.
set port_buffer_master [[ord::get_db] findMaster $eco_port_buffer]
set outputs_buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set inner 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr inner }
    }
    if {$inner == 0} { continue }
    set name [$bterm getName]
    set base [regsub -all {[][]} $name _]
    $net rename ${base}_inner
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    set inst [odb::dbInst_create $block $port_buffer_master port_buffer_$base]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $inst setLocation [expr {max([$box xMin] - [$port_buffer_master getWidth], 0)}] [$box yMin]
    $inst setPlacementStatus PLACED
    puts "eco: buffer at output port $name, whose driver has $inner inner loads"
    incr outputs_buffered
}

# Only new and changed cells move in legalization, except the resized
# leaf clock gates and their drivers: each keeps its centre (a site or
# a few sites off where a tap cell or another of them is in the way),
# is locked there, and the cells under it are legalised away instead
set leaf_rows {}
foreach inst $leaf_cells {
    dict set leaf_rows [lindex [$inst getLocation] 1] {}
}
set row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $leaf_rows $y]} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst [$inst getPlacementStatus]]
    }
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set leaf_boxes {}
set leaf_unlocked 0
foreach inst $leaf_cells {
    lassign [dict get $routed [$inst getName]] old_master old_location
    lassign $old_location x0 y0
    set old_width [[[ord::get_db] findMaster $old_master] getWidth]
    set width [[$inst getMaster] getWidth]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x0 + $old_width} {
            set row $box
        }
    }
    if {$row eq ""} {
        error "eco: no row under [$inst getName] at $x0 $y0"
    }
    set start [expr {$x0 + $old_width / 2 - $width / 2}]
    set start [expr {[$row xMin] + round(double($start - [$row xMin]) / $site_width) * $site_width}]
    set placed ""
    for {set step 0} {$step <= 60 && $placed eq ""} {incr step} {
        foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
            if {$x < [$row xMin] || $x + $width > [$row xMax]} { continue }
            set free 1
            foreach entry [dict get $row_cells $y0] {
                lassign $entry left right other status
                if {$other eq $inst || $right <= $x || $left >= $x + $width} { continue }
                if {$status ni {PLACED} || $other in $leaf_cells} { set free 0; break }
            }
            foreach box $leaf_boxes {
                lassign $box left right y
                if {$y == $y0 && $right > $x && $left < $x + $width} { set free 0 }
            }
            if {$free} { set placed $x; break }
        }
    }
    if {$placed eq ""} {
        error "eco: no free place for [$inst getName] within 60 sites"
    }
    $inst setLocation $placed $y0
    $inst setPlacementStatus LOCKED
    lappend leaf_boxes [list $placed [expr {$placed + $width}] $y0]
    foreach entry [dict get $row_cells $y0] {
        lassign $entry left right other status
        if {$other ne $inst && $status eq "PLACED" && $right > $placed && $left < $placed + $width} {
            $other setPlacementStatus PLACED
            incr leaf_unlocked
        }
    }
    puts [format "eco: %s %s kept at %.3f %.3f um (was %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($placed) / [$block getDbUnitsPerMicron]}] [expr {double($y0) / [$block getDbUnitsPerMicron]}] \
        [expr {double($x0) / [$block getDbUnitsPerMicron]}]]
}
puts "eco: $leaf_unlocked cells under the resized leaf gates and drivers legalised away"
detailed_placement -max_displacement $eco_max_displacement
foreach inst $leaf_cells {
    $inst setPlacementStatus PLACED
}
# Only the cells locked here go back to PLACED; the tap cells stay
# LOCKED (up to r33 they came out PLACED)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
global_connect
check_supplies

# The wires of every net on a new, resized or moved cell are redone by
# the detailed router
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
# The incremental global route has already taken the wires off every
# net that the ECO touched (r33 and r34 found none left here), so the
# count of signal nets without wires is the figure that the router gets
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: [llength $changed] cells new or changed, wires destroyed here on $rerouted nets, $unrouted signal nets without wires"

# The detailed route runs in a process of its own (eco_route.tcl),
# because beside the resizer's timing of this session it was killed for
# memory three times (r21)
write_db $build_dir/$stage/$design_name.odb
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
stage_report $stage [list setup_wns_routed "$setup_before ps" hold_wns_routed "$hold_before ps" \
    cells_changed [llength $changed] nets_unrouted $unrouted \
    leaf_gates_resized $leaf_gates_swapped leaf_drivers_resized $leaf_drivers_swapped \
    leaf_neighbours_moved $leaf_unlocked ports_buffered $ports_buffered outputs_buffered $outputs_buffered]
