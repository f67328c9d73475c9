# ------------------------------------------------------------------
# common.tcl -- libraries, constraints and reports for each stage
# ------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set build_dir   $::env(BUILD_DIR)
set sdc_file    constraints/${design_name}_func.sdc

# Libraries and views
# The kit's fast RVT library gives XOR and half-adder cells one more
# arc than the slow one, which each read reports.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners {*}$corners
foreach corner $corners {
    foreach vt $repair_vts {
        foreach file [stdcell_libs $vt $corner_tag($corner)] {
            read_liberty -corner $corner $file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach vt $::repair_vts {
        read_lef [stdcell_lef $vt]
    }
    foreach master $::macro_masters {
        read_lef $::lef_dir/$master.lef
    }
}

proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage/$::design_name.odb
    read_constraints
}

# The SDC must read clean. Every warning while it is read (a name that
# matches nothing, above all) stops the stage.
proc read_constraints {} {
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $::sdc_file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "$::sdc_file: $result"
    }
    if {[llength $::sdc_warnings]} {
        error "$::sdc_file read with [llength $::sdc_warnings] warnings"
    }
}

proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer $::signal_wire_layer
    set_wire_rc -clock -layer $::clock_wire_layer
}

proc dont_use_cells {} {
    set_dont_use [get_lib_cells $::repair_dont_use]
}

# Every endpoint must be constrained
proc check_constraints {stage} {
    set report $::build_dir/$stage/check_setup.txt
    check_setup -verbose > $report
    set lines [string trim [exec cat $report]]
    if {$lines ne ""} {
        puts $lines
        error "check_setup reports problems, see $report"
    }
}

# Every supply pin of every instance on the grid's nets
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, first [lindex $open 0]"
    }
}

# Macros inside the core, on the site grid, upright or in the turned
# case, and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[[$inst getMaster] getName] in $::withdrawn_masters} {
            error "$name is a withdrawn [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "$name is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        if {[$inst getOrient] ni [concat $::upright_orients $::turned_orients]} {
            error "$name has orientation [$inst getOrient]"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    return [llength $macros]
}

# Standard cells, taps and macros over the core
proc design_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# Short report of a stage
proc stage_report {stage {extra {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match DFF* [$master getName]]} { incr flops }
        if {[string match SDF* [$master getName]]} { incr scan_flops }
    }
    set utilization [design_utilization]

    set report [open $::build_dir/$stage/report.txt w]
    puts $report [format "%-28s %s" stage $stage]
    puts $report [format "%-28s %.1f x %.1f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts $report [format "%-28s %.4f" utilization $utilization]
    puts $report [format "%-28s %d" cells $cells]
    puts $report [format "%-28s %d" flops $flops]
    puts $report [format "%-28s %d" scan_flops $scan_flops]
    puts $report [format "%-28s %.1f um2" cell_area $cell_area]
    puts $report [format "%-28s %.1f um2" macro_area $macro_area]
    foreach {corner side} {slow max fast min} {
        set ws [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        set ts [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $report [format "%-28s %.1f ps" "${check}_wns_$corner" $ws]
        puts $report [format "%-28s %.1f ps" "${check}_tns_$corner" $ts]
    }
    foreach {key value} $extra {
        puts $report [format "%-28s %s" $key $value]
    }
    close $report
    puts [exec cat $::build_dir/$stage/report.txt]
}
