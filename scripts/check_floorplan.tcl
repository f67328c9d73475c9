# ------------------------------------------------------------------
# check_floorplan.tcl -- floorplan and scan rules on the placed design
# ------------------------------------------------------------------

# The placed database, another database, or a DEF with its own settings
set settings flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} { set settings $::env(CHECK_SETTINGS) }
source $settings

read_lef $tech_lef
foreach vt {L R} {
    read_lef [stdcell_lef $vt]
}
foreach master [concat $macro_masters $withdrawn_masters] {
    read_lef $lef_dir/$master.lef
}
if {[info exists ::env(CHECK_DEF)]} {
    set layout $::env(CHECK_DEF)
    read_def $layout
} elseif {[info exists ::env(CHECK_DB)]} {
    set layout $::env(CHECK_DB)
    read_db $layout
} else {
    set build_dir build
    if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
    set layout $build_dir/detail_place/$design_name.odb
    read_db $layout
}
puts "checking $layout against $settings"

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {rule passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ------------------------------------------------------------------
# Utilization at the start of placement
# ------------------------------------------------------------------
# The placement stage records it before it adds any buffer. A layout
# without that record is measured as it stands.
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property ne "NULL"} {
    set utilization [$property getValue]
} else {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
}
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.4f, target %.2f +/- %.2f" $utilization $target_utilization $utilization_tolerance]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
set die_ratio  [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($die_ratio / $outline_aspect - 1) < 0.005 && abs($core_ratio / $outline_aspect - 1) < 0.005}] \
    [format "die %.2f x %.2f um (%.3f), core %.2f x %.2f um (%.3f)" \
        [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

# ------------------------------------------------------------------
# Macros: masters, orientations, keep-outs
# ------------------------------------------------------------------
set withdrawn {}
set wrong_orient {}
set no_halo {}
set tall_core [expr {[um [$core dy]] >= $tall_core_height}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master in $withdrawn_masters} { lappend withdrawn $name }

    set orient [$inst getOrient]
    set turned_allowed [expr {!$tall_core && $master eq "fakeram_256x128"}]
    if {!($orient in $upright_orients || ($turned_allowed && $orient in $turned_orients))} {
        lappend wrong_orient "$name $orient"
    }

    set halo [$inst getHalo]
    set needed [expr {round($macro_halo * $dbu)}]
    if {$halo eq "NULL" || [$halo xMin] < $needed || [$halo yMin] < $needed ||
        [$halo xMax] < $needed || [$halo yMax] < $needed} {
        lappend no_halo $name
        continue
    }
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_out]} {
            lappend no_halo "$name (row [$row getName])"
            break
        }
    }
}
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 expected"
result withdrawn_macro [expr {[llength $withdrawn] == 0}] \
    [expr {[llength $withdrawn] ? "[join $withdrawn {, }]" : "no [join $withdrawn_masters {, }]"}]
result orientation [expr {[llength $wrong_orient] == 0}] \
    [expr {[llength $wrong_orient] ? [join $wrong_orient {, }] : "upright, turned capture RAMs only on a short core"}]
result keep_out [expr {[llength $no_halo] == 0}] \
    [expr {[llength $no_halo] ? "without halo or with rows inside: [join $no_halo {, }]" : "halo of $macro_halo um, no rows inside"}]

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------
# The estimate stream lies above the projection region, between the
# grid banks and the capture RAMs, and the report stream east of the
# covariance RAM, below the east region.
proc macro_edge {pattern side} {
    set edges {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend edges [[$inst getBBox] $side]
        }
    }
    return $edges
}
set grid_edges [macro_edge *u_trk?u_grid_* xMax]
set capture_edges [macro_edge *u_cap?u_ram_pol* xMin]
set covariance_edges [macro_edge *u_cov?u_ram?u_macro xMax]
set projection_west [expr {[llength $grid_edges] ? [tcl::mathfunc::max {*}$grid_edges] : [$die xMin]}]
set projection_east [expr {[llength $capture_edges] ? [tcl::mathfunc::min {*}$capture_edges] : [$die xMax]}]
set east_region [expr {[llength $covariance_edges] ? [tcl::mathfunc::max {*}$covariance_edges] : [$die xMin]}]

# Signals stay on M1 to M7, whatever the settings say
set top_signal_layer M7
set misplaced {}
set above_layer {}
set max_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > $max_layer} { lappend above_layer $name }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {[string match est_* $name]} {
        set ok [expr {$side eq "north" && $x >= $projection_west && $x <= $projection_east}]
    } elseif {[string match rpt_* $name]} {
        set ok [expr {$side eq "south" && $x >= $east_region}]
    } else {
        set ok [expr {$side eq "west"}]
    }
    if {!$ok} { lappend misplaced "$name $side" }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lrange $misplaced 0 4]" : "est_* north over the projection, rpt_* south in the east region, others west"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set low  [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
result routing_layers [expr {$high == $max_layer && $low >= 1 && $low <= $high && [llength $above_layer] == 0}] \
    "settings $min_routing_layer to $max_routing_layer, [llength $above_layer] pins above $top_signal_layer"

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------
set scan 0
set plain {}
foreach inst $cells {
    set master [$inst getMaster]
    set sequential 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK" && ![string match ICG* [$master getName]]} { set sequential 1 }
    }
    if {!$sequential} { continue }
    if {[string match SDFH* [$master getName]]} { incr scan } else { lappend plain [$inst getName] }
}
if {$scan == 0} {
    result scan_flops 1 "no scan replacement in this layout, [llength $plain] flip-flops"
} else {
    result scan_flops [expr {[llength $plain] == 0}] \
        "$scan scan flip-flops, [llength $plain] others[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
}

if {$failures} {
    puts "floorplan check: $failures rules failed"
    exit 1
}
puts "floorplan check: every rule passed"
