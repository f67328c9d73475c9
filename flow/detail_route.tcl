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

# The router's memory follows the size of its workers, which are seven
# gcells square. On the global router's 0.57 um gcells it passed 43 GB
# in its second batch of workers. On gcells of half the pitch, on whose
# edges every guide still ends, it peaked at 33 GB.
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
$grid resetGrid
foreach axis {X Y} lines [list $lines_x $lines_y] {
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    $grid addGridPattern$axis [lindex $lines 0] [expr {2 * [llength $lines]}] [expr {$step / 2}]
}
puts "detailed route gcells: [llength [$grid getGridX]] x [llength [$grid getGridY]]"

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer

# The router runs iterations 0 to this number. Iteration 0 took 79
# minutes on twelve threads and left 247,226 violations (r13), and
# iteration 1 reached 10% in ten minutes, so the stage stops after
# iteration 0, writes the routed database and counts what is left.
set detail_route_iterations 0
utl::teeStringBegin
detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $build_dir/$stage/drc.rpt \
    -drc_report_iter_step 5 -verbose 1
set violations [router_violations [utl::teeStringEnd]]
set markers [drc_markers $build_dir/$stage/drc.rpt]
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]

# Extraction drops the router's patches, so the database is written
# first
write_db $build_dir/$stage/$design_name.odb
routed_parasitics $build_dir/$stage/$design_name.spef
read_constraints
stage_report $stage [list drc_violations $violations drc_report_markers $markers antenna_violations $antennas]
