# ------------------------------------------------------------------
# timing_model.tcl -- Liberty model of the block at one corner
# ------------------------------------------------------------------
# One corner a session, because with both loaded the fast model takes
# the slow corner's clock-to-output.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count
set build_dir $::env(BUILD_DIR)
set corner    $::env(TIMING_MODEL_CORNER)
set final     $build_dir/final/$design_name

source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt $repair_vts {
    foreach file [stdcell_libs $vt $corner_tag($corner)] {
        read_liberty $file
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_lef $tech_lef
foreach vt $repair_vts {
    read_lef [stdcell_lef $vt]
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_db $final.odb
read_spef $final.spef

set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

# The model would count the SDC's input driver into every arc, and
# the parent puts its own driver on the pins, so inputs are ideal here.
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name ${design_name}_$corner -cell_name $design_name \
    ${final}_$corner.lib
