# ------------------------------------------------------------------
# cts.tcl -- clock trunk and tree, SRAM clocks, timing repair
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/clock_tree.tcl
set stage cts
file mkdir $build_dir/$stage
if {[info exists ::env(CTS_INPUT)]} {
    set cts_input $::env(CTS_INPUT)
}
load_stage $cts_input
check_constraints $stage

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells
set start [clock seconds]
proc elapsed {step} {
    puts [format "%-28s %6d s" $step [expr {[clock seconds] - $::start}]]
}

# SRAM clock pins stay off the tree builder
set srams [disconnect_macro_clocks clk]

# Gate copies, trunk and taps
clock_regions
set gate_copies [split_clock_gates]
set taps [build_clock_trunk clk]
detailed_placement -max_displacement $max_displacement
elapsed trunk

# Trees below the taps and reg_clk. The gate copies drive their
# registers directly and are sinks of the gate taps' trees.
set clock_nets [concat $taps [[ord::get_db_block] findNet reg_clk]]
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}]] \
    -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -sink_clustering_enable
detailed_placement -max_displacement $max_displacement
elapsed tree

# Propagated clocks from here on. The port budgets take their clock
# from the register nearest the mean arrival when the SDC is read, so
# it is read once the clock wires have parasitics.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_constraints

# Branch balance and SRAM joins
map_clock_tree clk
set sram_feeds  [sram_registers $srams]
set delay_cells [balance_clock_tree clk $sram_feeds fast]
elapsed balance

# The tree before repair, for trials of repair alone
write_db $build_dir/$stage/clock_tree.odb

# Clock cells stay where the balance measured them, while repair and
# the hold buffers move other cells
set clock_cells [concat [clock_tree_cells clk] [clock_tree_cells reg_clk]]
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# Timing repair, with the port reference taken on the balanced tree
estimate_parasitics -placement
read_constraints
repair_design
elapsed design_repair
repair_timing -setup -repair_tns $cts_setup_tns_percent -max_passes $cts_setup_passes \
    -max_iterations $cts_setup_iterations
elapsed setup_repair

# Hold repair may use the hold buffers, which are barred elsewhere. It
# may not worsen setup: with setup violations allowed, the tree of the
# r30 trial put a 126 ps HB4xp67 on the D pin of u_sinr g_fma[0]
# exponent_2[0], whose setup was then the worst of the design at the
# tree (-92.3 ps) and at global route (-163.4 ps). Hold that is left is
# repaired on the routed parasitics, where setup is known.
unset_dont_use [get_lib_cells $cts_hold_cells]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
dont_use_cells
elapsed hold_repair

# Hold buffers crowd the input registers at the north edge, so they
# may move further than cells did before
detailed_placement -max_displacement $cts_max_displacement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/$stage/check_placement.txt
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}
global_connect
check_supplies

# Clock reports
estimate_parasitics -placement
set clock_figures {}
foreach scene $corners {
    foreach clock {clk reg_clk} {
        set latencies [clock_latencies $clock $scene]
        set low  [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        lappend clock_figures "insertion_${clock}_$scene" [format "%.1f ps" [mean $latencies]]
        lappend clock_figures "skew_${clock}_$scene" [format "%.1f ps (%.1f to %.1f)" [expr {$high - $low}] $low $high]
    }
}
set report [open $build_dir/$stage/sram_clocks.txt w]
puts $report [format "%-28s %s" SRAM "lead at fast (ps)"]
dict for {name lead} [sram_leads $sram_feeds fast] {
    puts $report [format "%-28s %.1f" $name $lead]
}
close $report
report_clock_skew -scenes slow > $build_dir/$stage/clock_skew.txt
report_clock_skew -scenes fast >> $build_dir/$stage/clock_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage/hold_path.txt
elapsed reports

write_db $build_dir/$stage/$design_name.odb
stage_report $stage [concat [list gate_copies $gate_copies clock_delay_cells $delay_cells \
    hold_buffers $hold_buffers] $clock_figures]
