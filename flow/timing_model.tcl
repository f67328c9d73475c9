# ------------------------------------------------------------------
# timing_model.tcl -- Liberty abstract of the block at one corner
# ------------------------------------------------------------------
# One corner a session, because with several loaded the fast model
# takes the slow corner's clock-to-output.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count

set corner  $::env(VIEWS_CORNER)
set final   $::env(VIEWS_FINAL)
set views   $::env(VIEWS_DIR)
array set library_tag {slow SS typical TT fast FF}
set model_vts {L R SL}

# ------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt $model_vts {
    foreach file [stdcell_libs $vt $library_tag($corner)] {
        read_liberty $file
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_lef $tech_lef
foreach vt $model_vts {
    read_lef [stdcell_lef $vt]
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_db $final.odb
read_spef $final.spef

# ------------------------------------------------------------------
# Functional constraints without the input driver
# ------------------------------------------------------------------
# write_timing_model counts the SDC's driving cell into every arc, the
# clock port's too (25 ps), and the top puts its own driver on the
# pins. The command is disabled while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ------------------------------------------------------------------
# Flat figures of the port paths
# ------------------------------------------------------------------
# The model leaves out the SDC's derates, so the flat paths are timed
# here without them as well. The outputs are timed again at a second
# load, and the constraints' load and its parasitics are restored
# before the model is written.
set macro_cells [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay  1.0
    set_timing_derate $side -cell_delay 1.0 $macro_cells
}

source scripts/views_paths.tcl
write_port_figures $views/check/flat_$corner.txt $corner
write_load_figures $views/check/second_load_$corner.txt $final.spef $views_second_load
set_load $views_output_load [all_outputs]
read_spef $final.spef

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
write_timing_model -scene $corner -library_name ${design_name}_$corner -cell_name $design_name \
    $views/check/${design_name}_${corner}_model.lib
