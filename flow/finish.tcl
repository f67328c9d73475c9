# ------------------------------------------------------------------
# finish.tcl -- fill, final database, netlists, parasitics, views
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/flavors.tcl
read_swap_libs
set stage final
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage names
check_constraints $stage
set_wire_models

# Fill
filler_placement [concat $fill_cells $swap_fill_cells]
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
global_connect
check_supplies

# Database and DEF before extraction, which drops the router's patches
set final $build_dir/$stage/$design_name
write_db  $final.odb
write_def $final.def

# Netlists: the logic alone, and every cell with its supplies
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
            lappend physical $master
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $final.v
write_verilog -include_pwr_gnd ${final}_physical.v

# Parasitics and final timing
routed_parasitics $final.spef
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
report_clock_skew -scenes slow >  $build_dir/$stage/clock_skew.txt
report_clock_skew -scenes fast >> $build_dir/$stage/clock_skew.txt

# Views: abstract and constraints as read
write_abstract_lef -bloat_occupied_layers $final.lef
write_sdc -no_timestamp $final.sdc

stage_report $stage
