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

# ------------------------------------------------------------------
# Core reset synchronizer
# ------------------------------------------------------------------
# The synchronizer's output reaches every core flip-flop in one cycle.
# Left to the placer it can land at either end of the 537 um outline,
# so both stages are fixed at the middle of the core, from where the
# farthest register is half the outline away.
proc free_site_near {x y width} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
            lappend fixed [$inst getBBox]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set base [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 800} {incr step} {
            set left [expr {$base + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set right [expr {$left + $width}]
            if {$left < [$box xMin] || $right > [$box xMax]} { continue }
            set free 1
            foreach other $fixed {
                if {[$other xMin] < $right && $left < [$other xMax] &&
                    [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [list $left [$box yMin] [$row getOrient]]
            }
        }
    }
    error "no free site near ($x, $y)"
}

set core [[ord::get_db_block] getCoreArea]
set reset_flops [lmap cell [get_cells u_core_reset_sync.*] {sta::sta_to_db_inst $cell}]
if {[llength $reset_flops] != 2} {
    error "expected the two stages of u_core_reset_sync, found [llength $reset_flops]"
}
set width 0
foreach inst $reset_flops {
    incr width [[$inst getMaster] getWidth]
}
lassign [free_site_near [expr {([$core xMin] + [$core xMax]) / 2}] \
    [expr {([$core yMin] + [$core yMax]) / 2}] $width] left bottom orient
foreach inst [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} $reset_flops] {
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    puts "[$inst getName] placed at [$inst getLocation] $orient"
    incr left [[$inst getMaster] getWidth]
}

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
