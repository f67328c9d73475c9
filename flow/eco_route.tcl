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

# Nets that kept their wires stay as routed, and the router connects
# the ones that the repair stripped.
#
# A pin of a net that kept its wires can have no access point in the
# router's new pin access: the ECO route of r30 stopped with DRT-1231
# 41 minutes in, on a flip-flop with no new or moved cell within 3 um.
# That net's wires are then destroyed, the global router gives it
# routes again, and the detailed route starts over, a bounded number of
# times. This path has not yet run to its end (r30).
set eco_route_restarts 4
set restarts 0
set block [ord::get_db_block]
while 1 {
    if {![catch {set router_log [route_in_detail $build_dir/$stage/drc.rpt]} message]} {
        break
    }
    set router_log [utl::teeStringEnd]
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin] ||
        [incr restarts] > $eco_route_restarts} {
        error $message
    }
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
                   findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    puts "eco route: restart $restarts, [$net getName] rerouted for $pin"
    global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    $iterm disconnect
    $iterm connect $net
    global_route -end_incremental
    split_gcells
}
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
stage_report $stage [list threads $thread_count restarts $restarts drc_violations $violations drc_report_markers $markers \
    antenna_violations $antennas router_iterations [router_iterations $router_log] \
    router_peak_figure [router_peak $router_log]]
