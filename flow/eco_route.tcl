# ------------------------------------------------------------------
# eco_route.tcl -- detailed route after the ECO repair
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/routing.tcl
source flow/parasitics.tcl
set stage eco_route
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage eco
check_constraints $stage

split_gcells

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer

# Every signal net is routed again from its global route guides: the
# ECO's incremental global route gave new guides to the nets that it
# changed, and the other nets keep the guides of the global route
# stage. A route that kept the untouched nets' wires stopped on a pin
# without an access point (DRT-1231) whenever the router tore up such a
# net: in r34, four starts in new processes, each with the nets of the
# pins met before stripped, stopped on a new pin in the first or third
# iteration (u_sinr g_value SE and D pins, then a u_cap stage D pin),
# 2 h 18 min in all; in r30 and r33 it stopped likewise. A net whose
# wires were destroyed routed without the error, and the detailed route
# stage, which routes every net from its guides, has never met it.
set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco route: wires of $stripped signal nets destroyed"
set router_log [route_in_detail $build_dir/$stage/drc.rpt]
set violations [router_violations $router_log]
set markers [drc_markers $build_dir/$stage/drc.rpt]
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]

# Extraction drops the router's patches, so the database is written
# first
write_db $build_dir/$stage/$design_name.odb
routed_parasitics $build_dir/$stage/$design_name.spef
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
stage_report $stage [list threads $thread_count nets_stripped $stripped drc_violations $violations drc_report_markers $markers \
    antenna_violations $antennas router_iterations [router_iterations $router_log] \
    router_peak_figure [router_peak $router_log]]
