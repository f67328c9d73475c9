# ------------------------------------------------------------------
# detail_route.tcl -- detailed routing and its DRC count
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/routing.tcl
source flow/parasitics.tcl
set stage detail_route
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage global_route
check_constraints $stage

set block [ord::get_db_block]
set overflow [odb::dbIntProperty_find $block global_route_overflow]
if {$overflow eq "NULL" || [$overflow getValue] != 0} {
    error "the global route has overflow or none was recorded"
}

split_gcells

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer

set router_log [route_in_detail $build_dir/$stage/drc.rpt]
set violations [router_violations $router_log]
set markers [drc_markers $build_dir/$stage/drc.rpt]
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]

# Extraction drops the router's patches, so the database is written
# first
write_db $build_dir/$stage/$design_name.odb
routed_parasitics $build_dir/$stage/$design_name.spef
read_constraints
stage_report $stage [list threads $thread_count drc_violations $violations drc_report_markers $markers \
    antenna_violations $antennas router_iterations [router_iterations $router_log] \
    router_peak_figure [router_peak $router_log]]
