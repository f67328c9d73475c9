# ------------------------------------------------------------------
# place.tcl -- timing-driven global placement and design repair
# ------------------------------------------------------------------
source flow/common.tcl
set stage place
file mkdir $build_dir/$stage
load_stage scan
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells

# Utilization at the start of placement, kept for the floorplan check
set start_utilization [design_utilization]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $start_utilization

# Keep the placer's own summary for the report
utl::teeStringBegin
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
    set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
set placer_mode [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$placer_mode -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
set placer_log [utl::teeStringEnd]
set overflow "unknown"
foreach line [split $placer_log "\n"] {
    regexp {^\s*[0-9]+\s*\|\s*([0-9.]+)\s*\|} $line -> overflow
}

estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# New buffers join the supply nets
global_connect
check_supplies

write_db $build_dir/$stage/$design_name.odb
stage_report $stage [list start_utilization [format %.4f $start_utilization] placement_overflow $overflow]
