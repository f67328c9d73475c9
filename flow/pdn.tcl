# ------------------------------------------------------------------
# pdn.tcl -- power grid from M1 rails to M7 supply pins
# ------------------------------------------------------------------
source flow/common.tcl
set stage pdn
file mkdir $build_dir/$stage
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset]
}

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------
# The M7 straps are the block's supply pins, on which the modem top
# lands its M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays stand 34 nm apart, under the 45 nm that the rule
# deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------
# Upright macros have horizontal M4 supply stripes, which M5 straps
# cross.
define_pdn_grid -macro -name sram_upright -orient $upright_orients \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -default
strap sram_upright M5 $sram_m5_strap
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}

# Turned macros have vertical M4 stripes, so M6 straps cross them and
# the grid keeps M5 off the macro.
define_pdn_grid -macro -name sram_turned -orient $turned_orients \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -obstructions M5 -default
strap sram_turned M6 $sram_m6_strap
add_pdn_connect -grid sram_turned -layers {M4 M6}
add_pdn_connect -grid sram_turned -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen -failed_via_report $build_dir/$stage/failed_vias.txt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/$stage/unconnected_$net.txt
}

write_db $build_dir/$stage/$design_name.odb
stage_report $stage
