# ------------------------------------------------------------------
# repair.tcl -- setup repair on the placed design
# ------------------------------------------------------------------
source flow/common.tcl
set stage repair
file mkdir $build_dir/$stage
load_stage detail_place
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells

estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_passes
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt

write_db $build_dir/$stage/$design_name.odb
stage_report $stage
