# ------------------------------------------------------------------
# eco_vt.tcl -- threshold-voltage swaps on the routed database
# ------------------------------------------------------------------
# The last setup and hold misses after the ECO route are mended by
# swapping cells between the kit's RVT, LVT and SLVT flavors, which
# share their layout but for the threshold implant: same size, same pin
# shapes (the LEF libraries differ only in FOREIGN and the VT layers).
# No wire changes, so the routed wires and their extracted parasitics
# stay valid, and no route follows. SLVT comes in only here, for setup
# (flavors.tcl). The ECO route that a
# new cell needs costs a whole route of about two hours and moved
# slack by 30 to 50 ps of its own (r34, r35).
source flow/common.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/vt_check.tcl
source flow/flavors.tcl
read_swap_libs
set stage eco_vt
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage eco_route
read_swap_lefs
check_constraints $stage
set block [ord::get_db_block]
# The resizer wants wire models even where it adds no wire. No routing
# layers are set: that starts the global router's callbacks, and its
# first swap then crashed in GlobalRouter::addDirtyNet with no routing
# grid in the session (r35).
set_wire_models

# The ECO route stage's own extraction, read for each corner
unique_net_names
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_route/$design_name.spef
}
read_constraints

proc worst_slacks {} {
    set slacks {}
    foreach {corner side} {slow max fast min slow min} {
        lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
    return $slacks
}
lassign [worst_slacks] setup_before hold_before hold_slow_before
puts "routed: setup $setup_before ps at SS, hold $hold_before ps at FF, $hold_slow_before ps at SS"

# Cells as routed: every instance keeps its place and its function
set routed [vt_snapshot $block]

proc flavor {master vt} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt"]
}
proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} { return $vt }
    return ""
}
proc has_flavor {master vt} {
    return [expr {[get_lib_cells -quiet */[flavor $master $vt]] ne ""}]
}
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} { return 1e9 }
    return $slack
}

# SLVT share: the stage keeps it within the specification's 25% of the
# standard cells (taps, fill and decap left out, as in the own check)
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} { continue }
    incr logic_cells
    if {[flavor_of [$master getName]] eq "SL"} { incr slvt_cells }
}
set slvt_cap [expr {int(0.25 * $logic_cells)}]

# ------------------------------------------------------------------
# Swaps along the failing paths
# ------------------------------------------------------------------
# The resizer's own threshold swap (repair_timing -sequence vt_swap)
# crashed on its first swap in GlobalRouter::addDirtyNet, with no
# routing grid in the session (r35), so the swaps are made here with
# replace_cell. For each endpoint under its margin, the cells of its
# worst path are tried from the endpoint back: a cell is swapped to the
# flavor that the map gives for its own if the endpoint's slack
# improves and every path through the cell's outputs keeps the guard
# slack on the other side; else it is swapped back. Up to `steps`
# swaps are made for one endpoint, each on its worst path of the
# moment. Setup (at SS) swaps RVT to LVT and LVT to SLVT, guarded by
# hold at FF and SS; hold (at FF and SS) swaps SLVT to LVT and LVT to
# RVT, guarded by setup at SS.
proc vt_round {side corners margin map guard_side guard_floor steps} {
    set failing {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $margin] {
            lappend failing [list [get_full_name [get_property $path endpoint]] $corner]
        }
    }
    set swaps 0
    set left {}
    foreach item [lsort -unique $failing] {
        lassign $item endpoint corner
        set slack [get_property [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $endpoint] \
            -endpoint_path_count 1] slack]
        for {set step 0} {$step < $steps && $slack < $margin} {incr step} {
            set path [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $endpoint] -endpoint_path_count 1]
            set fixed 0
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} { continue }
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                set from [flavor_of $master]
                if {![dict exists $map $from]} { continue }
                set to [dict get $map $from]
                if {![has_flavor $master $to]} { continue }
                if {$to eq "SL" && $::slvt_cells >= $::slvt_cap} { continue }
                replace_cell $inst [flavor $master $to]
                set guard_ok 1
                foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                    if {[pin_slack $out $guard_side] < $guard_floor} { set guard_ok 0 }
                }
                set after [get_property [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $endpoint] \
                    -endpoint_path_count 1] slack]
                if {$guard_ok && $after > $slack + 0.05} {
                    puts [format "eco_vt: %s %s -> %s, %s slack at %s %s %.1f -> %.1f ps" [get_full_name $inst] \
                        $master [flavor $master $to] $side $endpoint $corner $slack $after]
                    incr swaps
                    if {$to eq "SL"} { incr ::slvt_cells }
                    if {$from eq "SL"} { incr ::slvt_cells -1 }
                    set slack $after
                    set fixed 1
                    break
                }
                replace_cell $inst $master
            }
            if {!$fixed} { break }
        }
        if {$slack < $margin} {
            lappend left [format "%s %s %s %.1f" $side $endpoint $corner $slack]
        }
    }
    return [list $swaps $left]
}

# ------------------------------------------------------------------
# Leaf clock gates over the clock pin slew
# ------------------------------------------------------------------
# The ECO stage resizes a leaf gate copy only where a size keeps its
# registers inside the clock arrival window, and the ECO route moves the
# sink slews again. On r39's final database 28 clock pins under two
# ICGx5 copies read 60.3 to 64.1 ps at TT against the 60 ps limit, and
# every sink over 57 ps at TT read 81 ps or more at SS. Each RVT gate
# whose sinks see more than eco_vt_leaf_slew at SS takes the LVT flavor
# before the timing swaps, which then guard the paths of its registers.
set eco_vt_leaf_slew 80
set leaf_swaps 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set master [get_property $inst ref_name]
    if {[flavor_of $master] ne "R" || ![has_flavor $master L]} { continue }
    set gated [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set worst 0.0
    foreach pin [get_pins -of_objects $gated -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
    }
    if {$worst <= $eco_vt_leaf_slew} { continue }
    replace_cell $inst [flavor $master L]
    incr leaf_swaps
    puts [format "eco_vt: leaf gate %s %s -> %s, sink slew %.1f ps at SS" \
        [get_full_name $inst] $master [flavor $master L] $worst]
}
lassign [worst_slacks] setup_leaf hold_leaf hold_slow_leaf
puts "eco_vt: $leaf_swaps leaf gates to LVT: setup $setup_leaf ps at SS, hold $hold_leaf ps at FF, $hold_slow_leaf ps at SS"

set eco_vt_setup_margin 5
set eco_vt_hold_margin  3
set eco_vt_setup_floor  20
set eco_vt_hold_floor   5
set eco_vt_rounds       6
set eco_vt_steps        40
set setup_swaps 0
set hold_swaps 0
set left {}
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
    lassign [vt_round max {slow} $eco_vt_setup_margin {R L L SL} min $eco_vt_hold_floor $eco_vt_steps] \
        swaps setup_left
    incr setup_swaps $swaps
    set changed $swaps
    lassign [vt_round min {fast slow} $eco_vt_hold_margin {SL L L R} max $eco_vt_setup_floor 1] swaps hold_left
    incr hold_swaps $swaps
    incr changed $swaps
    set left [concat $setup_left $hold_left]
    puts "eco_vt: round $round, $setup_swaps swaps for setup and $hold_swaps for hold so far, [llength $left] endpoints left, $slvt_cells SLVT cells"
    if {!$changed} { break }
}
foreach item $left {
    puts "eco_vt: left $item ps, no cell on its worst path could be swapped"
}

# ------------------------------------------------------------------
# Every instance kept its place and function
# ------------------------------------------------------------------
set problems [vt_problems $block $routed]
foreach problem $problems {
    puts "eco_vt: $problem"
}
if {[llength $problems]} {
    error "eco_vt: [llength $problems] instances changed beyond a threshold swap"
}

lassign [worst_slacks] setup_after hold_after hold_slow_after
puts "eco_vt: setup $setup_before -> $setup_after ps at SS, hold $hold_before -> $hold_after ps at FF, $hold_slow_before -> $hold_slow_after ps at SS; $setup_swaps swaps for setup, $hold_swaps for hold"
write_db $build_dir/$stage/$design_name.odb
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints_slow.txt
stage_report $stage [list setup_wns_routed "$setup_before ps" hold_wns_routed "$hold_before ps" \
    hold_wns_slow_routed "$hold_slow_before ps" hold_wns_slow "$hold_slow_after ps" \
    leaf_gate_swaps $leaf_swaps setup_swaps $setup_swaps hold_swaps $hold_swaps endpoints_left [llength $left] \
    slvt_cells "$slvt_cells of $logic_cells"]
