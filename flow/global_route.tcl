# ------------------------------------------------------------------
# global_route.tcl -- global routing, antennas and congestion
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/routing.tcl
source flow/clock_tree.tcl
set stage global_route
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage cts
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Scan enable tree. The SDC holds scan_en at 0, which keeps the resizer
# off its net, and unbuffered its 35,000 loads stall the router's maze
# passes and break the slew limit in shift.
estimate_parasitics -placement
read_constraints
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $max_displacement
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan_en drives $scan_enable_loads pins after repair"

# The router's summary holds the overflow. Pin access is left to the
# detailed router, since at 240,000 cells it takes half an hour.
utl::teeStringBegin
global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $build_dir/$stage/congestion.rpt -verbose
set router_log [utl::teeStringEnd]
set overflow [global_route_overflow $router_log]
set wire_length [global_route_wire_length $router_log]

# The tree stage balanced the clock branches on placement estimates,
# and on the guides of r17 two branches of one projection element
# differed by 145 ps. The branches and SRAM clocks are balanced again
# on the guides, and the design is routed again from the start, since
# the overflow is read from the router's summary.
set ::clock_wire_estimate global_routing
estimate_parasitics -global_routing
read_constraints
clock_regions
map_clock_tree clk
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
update_arrivals
set spread_before [branch_spread]
# The balance's edits are routed incrementally and the other routes
# stay as they are, so that the routes it measured are the routes that
# the stage hands on. A second route from scratch after the balance
# took the trunk net from clock_trunk_3 east to clock_trunk_7 through
# M2 and M3 around the capture SRAMs (134.5 ps at FF), and left hold
# -66.4 ps at FF between the west and east halves of the tree (r30).
# Congestion is not allowed in the incremental routes, so an overflow
# there stops the stage.
grt::set_allow_congestion 0
set delay_cells [balance_clock_tree clk [sram_registers $srams] fast 0]
set spread_after [branch_spread]
puts "clock balance on the guides: before $spread_before; after $spread_after"
check_placement -verbose -report_file_name $build_dir/$stage/check_placement_balance.txt

# Timing is not repaired on global-route parasitics. At this size the
# resizer reroutes the whole design after each hold buffer, and one
# hold pass over 6,300 endpoints had not ended after 20 minutes, so the
# repair after routing is an ECO on the routed database.
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
global_connect
check_supplies

# ASAP7 has no antenna rules, so repair runs only if the check finds
# a violation. The kit has no diode cell, so it repairs by jumpers.
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations $antenna_iterations
    set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]
}

estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt

# The detailed router refuses a database with overflow
odb::dbIntProperty_create [ord::get_db_block] global_route_overflow $overflow
write_db $build_dir/$stage/$design_name.odb
stage_report $stage [list overflow $overflow scan_enable_loads $scan_enable_loads antenna_violations $antennas \
    wire_length_um $wire_length clock_delay_cells $delay_cells \
    branch_spread_before $spread_before branch_spread_after $spread_after]
if {$overflow > 0} {
    error "global route left $overflow overflow, see $build_dir/$stage/congestion.rpt"
}
