# ------------------------------------------------------------------
# eco_route.tcl -- detailed route after the ECO repair
# ------------------------------------------------------------------
source flow/common.tcl
source flow/backend_settings.tcl
source flow/routing.tcl
source flow/parasitics.tcl
set stage eco_route
file mkdir $build_dir/$stage
set ::clock_tree_built 1
load_stage eco
check_constraints $stage

split_gcells

set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer

# Nets that kept their wires stay as routed, and the router connects
# the ones that the repair stripped.
#
# A pin of a net that kept its wires can have no access point in the
# router's new pin access: the ECO route of r30 stopped with DRT-1231
# 41 minutes in, and that of r33 five minutes in, on a flip-flop's scan
# enable whose cell and net the repair left as they were. A second
# detailed route in the same session then started from the first one's
# state, not the database: r33's restart rerouted the whole design
# (193,746 violations after its first iteration) and stopped at 1,675.
# So the pin is written to no_access_pins.txt and the process ends with
# status 3; make starts the stage again in a new process, which
# destroys the wires of each listed pin's net before the route, a
# bounded number of times (flow.mk).
set block [ord::get_db_block]
set no_access_file $build_dir/$stage/no_access_pins.txt
set no_access_pins {}
if {[file exists $no_access_file]} {
    set file [open $no_access_file]
    set no_access_pins [split [string trim [read $file]] "\n"]
    close $file
}
if {[llength $no_access_pins] > 0} {
    global_route -start_incremental
    foreach pin $no_access_pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for the listed pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $iterm disconnect
        $iterm connect $net
        puts "eco route: wires of [$net getName] destroyed for $pin"
    }
    global_route -end_incremental
    split_gcells
}

if {[catch {set router_log [route_in_detail $build_dir/$stage/drc.rpt]} message]} {
    set router_log [utl::teeStringEnd]
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin]} {
        error $message
    }
    if {$pin in $no_access_pins} {
        error "DRT-1231 again on $pin after its net's wires were destroyed"
    }
    set file [open $no_access_file a]
    puts $file $pin
    close $file
    puts "eco route: $pin has no access point; the stage starts again"
    exit 3
}
set violations [router_violations $router_log]
set markers [drc_markers $build_dir/$stage/drc.rpt]
set antennas [check_antennas -report_file $build_dir/$stage/antennas.txt]

# Extraction drops the router's patches, so the database is written
# first
write_db $build_dir/$stage/$design_name.odb
routed_parasitics $build_dir/$stage/$design_name.spef
read_constraints
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $build_dir/$stage/setup_endpoints.txt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/$stage/setup_path.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $build_dir/$stage/hold_endpoints.txt
stage_report $stage [list threads $thread_count restarts [llength $no_access_pins] drc_violations $violations drc_report_markers $markers \
    antenna_violations $antennas router_iterations [router_iterations $router_log] \
    router_peak_figure [router_peak $router_log]]
