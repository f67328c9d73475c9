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
# sinks each, gate output 50 to 61 ps). A copy whose sinks see more
# than eco_leaf_slew at SS takes the stronger gate of the same
# function, ICGx8DC: on the r33 final database at TT, the 39 gates over
# 50 ps so swapped gave 52.4 ps at worst (STA with the gate replaced,
# routed wires unchanged). The same sinks read 1.36 to 1.48 times their
# TT slew at SS, so 72 ps at SS stands for about 50 at TT.
set eco_leaf_slew   72
set eco_leaf_master ICGx8DC_ASAP7_75t_R
proc leaf_gate_sink_slew {inst} {
    set worst 0.0
    set gated [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    foreach pin [get_pins -of_objects $gated -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
set leaf_gates_swapped 0
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate_leaf_master"] {
    if {[leaf_gate_sink_slew $inst] > $eco_leaf_slew} {
        replace_cell $inst $eco_leaf_master
        incr leaf_gates_swapped
    }
}
puts "eco: $leaf_gates_swapped leaf clock gates over $eco_leaf_slew ps of clock pin slew at SS take $eco_leaf_master"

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
set eco_setup_tns_percent 20
set eco_setup_passes      4
set eco_hold_margin       5
set eco_max_displacement  {40 10}
repair_design
repair_timing -setup -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
dont_use_cells

# Only new and changed cells move in legalization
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
detailed_placement -max_displacement $eco_max_displacement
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
    leaf_gates_swapped $leaf_gates_swapped ports_buffered $ports_buffered]
