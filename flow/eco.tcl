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

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Nets that the repair touches get new global routes, and the other
# nets keep their wires
set eco_setup_tns_percent 20
set eco_setup_passes      4
set eco_hold_margin       5
set eco_max_displacement  {40 10}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $eco_setup_tns_percent -max_passes $eco_setup_passes
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
dont_use_cells

# Only new and changed cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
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
puts "eco: [llength $changed] cells new or changed, $rerouted nets to reroute"

# The detailed route runs in a process of its own (eco_route.tcl),
# because beside the resizer's timing of this session it was killed for
# memory three times (r21)
write_db $build_dir/$stage/$design_name.odb
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
stage_report $stage [list setup_wns_routed "$setup_before ps" hold_wns_routed "$hold_before ps" \
    cells_changed [llength $changed] nets_rerouted $rerouted]
