# ------------------------------------------------------------------
# global_route.tcl -- global routing, antennas and congestion
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/routing.tcl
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

# The router's summary holds the overflow
set_thread_count $global_route_threads
pin_access
utl::teeStringBegin
global_route -congestion_iterations $global_route_iterations -allow_congestion \
    -congestion_report_file $build_dir/$stage/congestion.rpt -verbose
set router_log [utl::teeStringEnd]
# Repair on global-route parasitics. The SDC was read on the finished
# tree, so the port budgets take the mean arrival of the tree as built,
# and the inputs' hold misses left by the clock tree stage show here.
# The resizer reroutes the nets it changes, and the router takes the
# nets that legalization moves between start and end.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build_dir/$stage/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $cts_setup_tns_percent -max_passes $cts_setup_passes \
    -max_iterations $cts_setup_iterations
unset_dont_use [get_lib_cells $cts_hold_cells]
repair_timing -hold -hold_margin $cts_hold_margin -allow_setup_violations
dont_use_cells

# The overflow is read from the last congestion table, after the
# repaired nets are routed
utl::teeStringBegin
global_route -start_incremental
detailed_placement -max_displacement $cts_max_displacement
global_route -end_incremental -verbose -congestion_report_file $build_dir/$stage/congestion_timing.rpt
set incremental_log [utl::teeStringEnd]
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
global_connect
check_supplies
set overflow [global_route_overflow $router_log]
set overflow_source first_route
if {![catch {global_route_overflow $incremental_log} overflow_after]} {
    set overflow $overflow_after
    set overflow_source incremental_route
}

# ASAP7 has no antenna rules, so repair runs only if the check finds
# a violation. The kit has no diode cell, so it repairs by jumpers.
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only -iterations $antenna_iterations
    set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt

# The detailed router refuses a database with overflow
odb::dbIntProperty_create [ord::get_db_block] global_route_overflow $overflow
write_db $build_dir/$stage/$design_name.odb
stage_report $stage [list overflow $overflow overflow_from $overflow_source antenna_violations $antennas \
    wire_length_um [global_route_wire_length $router_log]]
if {$overflow > 0} {
    error "global route left $overflow overflow, see $build_dir/$stage/congestion.rpt"
}
