# ------------------------------------------------------------------
# detail_place.tcl -- legal placement and placement checks
# ------------------------------------------------------------------
source flow/common.tcl
set stage detail_place
file mkdir $build_dir/$stage
load_stage stitch
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt

write_db $build_dir/$stage/$design_name.odb
write_def $build_dir/$stage/$design_name.def
stage_report $stage
