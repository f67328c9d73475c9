# ------------------------------------------------------------------
# stitch.tcl -- scan chains stitched by placement
# ------------------------------------------------------------------
source flow/common.tcl
source scripts/scan_check.tcl
set stage stitch
file mkdir $build_dir/$stage
load_stage place
check_constraints $stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {master} {
    return [regexp {^(BUFx|HB[0-9])} [$master getName]]
}

# Names as the Verilog netlist writes them
proc plain_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

# ------------------------------------------------------------------
# Scan flops and ports
# ------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

set scan_ports [dict create in {} out {}]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\\?\[([0-9]+)\\?\]$} [$bterm getName] -> direction index]} {
        dict set scan_ports $direction $index $bterm
    }
}
foreach direction {in out} {
    if {[dict size [dict get $scan_ports $direction]] != $scan_chain_count} {
        error "[dict size [dict get $scan_ports $direction]] scan_$direction ports, $scan_chain_count expected"
    }
}

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------
# Each clock pin is traced back through clock gates and buffers to a
# clock port, whose name is the domain.
proc clock_port {net} {
    while {true} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

set net_domain [dict create]
set domain     [dict create]
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $net_domain $net]} {
        dict set net_domain $net [clock_port $net]
    }
    set flop_domain [dict get $net_domain $net]
    if {$flop_domain ni {clk reg_clk}} {
        error "[$inst getName]: clock pin reaches no clock port (found '$flop_domain')"
    }
    dict set domain $inst $flop_domain
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------
# A first stage is found by its name in the synchronizer wrapper, and
# also by its input: a D pin fed through buffers or inverters from a
# reset pin or from a flop of the other domain. Both kinds are kept
# off the chain ends, which includes the read data register that the
# register port loads from the core without a synchronizer.
set async_ports {rst_n reg_rst_n}

proc d_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[string match SDFH* [$master getName]]} { return [list flop $source] }
        if {![is_buffer $master] && ![string match INVx* [$master getName]]} { return {} }
        set net [[$source findITerm A] getNet]
    }
    return {}
}

set first_stage [dict create]
set by_name  0
set by_input 0
set name_only  {}
set input_only {}
foreach inst $flops {
    set named [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
    lassign [d_source $inst] kind source
    set crossing [expr {($kind eq "port" && $source in $async_ports) ||
                        ($kind eq "flop" && [dict get $domain $source] ne [dict get $domain $inst])}]
    dict set first_stage $inst [expr {$named || $crossing}]
    incr by_name  $named
    incr by_input $crossing
    if {$named && !$crossing} { lappend name_only [$inst getName] }
    if {$crossing && !$named} { lappend input_only [$inst getName] }
}
puts "synchronizer first stages: $by_name by name, $by_input by input"
puts "  by name only ([llength $name_only]): [first_items $name_only]"
puts "  by input only ([llength $input_only]): [first_items $input_only]"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# Core flops are cut into 15 bands of equal count from the top, since
# the scan inputs sit at the top of the west edge. A chain runs east
# through the upper half of its band and back west through the lower
# half, in columns whose direction alternates, so that both of its
# ends lie near the west edge where its ports are.
set column_width 2.0

# Three windows to each of the clock tree's eight tap columns
set scan_windows 24
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set scan_window_width [expr {double([[$block getCoreArea] dx]) / $dbu / $scan_windows}]

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $inst [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc columns {flops direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int(floor($x / $::column_width))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -$direction -index 0 $keyed]
    set order {}
    foreach item $keyed { lappend order [lindex $item 2] }
    return $order
}

# Flops behind one clock gate stay together within a window of the
# chain. A hop between two gated branches meets their skew at hold, and
# in r25 15,477 of 17,077 such hops took a hold buffer, against 346 of
# 12,731 hops inside one branch. Groups taken over a whole trip left
# 1,914 such hops but tripled the scan wire, and windows of a third of
# a tap column leave 4,504 for 1.8 times the wire (r27).
proc clock_groups {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    return [dict values $groups]
}

# One trip from the west edge, window by window. In each window the
# next group is the one with an end nearest the chain's last flop, run
# in columns from that end.
proc trip {flops} {
    set windows [dict create]
    foreach flop $flops {
        dict lappend windows [expr {int(floor(([lindex $flop 1] - $::core_x) / $::scan_window_width))}] $flop
    }
    set position 0.0
    set order {}
    foreach window [lsort -integer [dict keys $windows]] {
        set groups {}
        foreach group [clock_groups [dict get $windows $window]] {
            set xs [lmap flop $group {lindex $flop 1}]
            lappend groups [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $group]
        }
        incr ::clock_group_count [llength $groups]
        while {[llength $groups]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach group $groups {
                lassign $group west east
                set distance [expr {min(abs($west - $position), abs($east - $position))}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $groups $best] west east members
            set groups [lreplace $groups $best $best]
            if {abs($west - $position) <= abs($east - $position)} {
                set order [concat $order [columns $members increasing]]
                set position $east
            } else {
                set order [concat $order [columns $members decreasing]]
                set position $west
            }
        }
    }
    return $order
}

proc out_and_back {insts} {
    set flops {}
    foreach inst $insts { lappend flops [location $inst] }
    set flops [lsort -real -decreasing -index 2 $flops]
    set half  [expr {([llength $flops] + 1) / 2}]
    return [concat [trip [lrange $flops 0 $half-1]] [lreverse [trip [lrange $flops $half end]]]]
}

# A first stage at the tail trades places with the nearest flop before it
proc safe_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![dict get $::first_stage [lindex $order $i]]} { break }
    }
    if {$i < 0} { error "every flop of a chain is a synchronizer's first stage" }
    if {$i != $last} {
        set tail [lindex $order $i]
        lset order $i [lindex $order $last]
        lset order $last $tail
    }
    return $order
}

set register_flops {}
set core_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "reg_clk"} {
        lappend register_flops $inst
    } else {
        lappend core_flops [location $inst]
    }
}

set clock_group_count 0
set order [dict create 0 [safe_tail [out_and_back $register_flops]]]
set core_flops  [lsort -real -decreasing -index 2 $core_flops]
set core_chains [expr {$scan_chain_count - 1}]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set count [expr {[llength $core_flops] / $core_chains + ($chain <= [llength $core_flops] % $core_chains)}]
    set band {}
    foreach flop [lrange $core_flops $start [expr {$start + $count - 1}]] { lappend band [lindex $flop 0] }
    dict set order $chain [safe_tail [out_and_back $band]]
    incr start $count
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# SI of each flop takes the QN net of the one before it, the first SI
# the scan input, and the scan output the last QN net.
set old_out_nets {}
foreach bterm [dict values [dict get $scan_ports out]] {
    lappend old_out_nets [$bterm getNet]
}

set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$scan_out_master eq "NULL"} { error "no BUFx2_ASAP7_75t_R for the scan outputs" }
set wire 0.0
set group_hops 0
dict for {chain insts} $order {
    set net [[dict get $scan_ports in $chain] getNet]
    set previous [lrange [location [lindex $insts 0]] 1 2]
    set previous_clock [[[lindex $insts 0] findITerm CLK] getNet]
    foreach inst $insts {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne $previous_clock} { incr group_hops }
        set previous_clock $clock
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_QN]
            [$inst findITerm QN] connect $net
        }
        lassign [location $inst] -> x y
        lassign $previous px py
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        set previous [list $x $y]
    }
    # A buffer of its own drives each scan output, beside the chain's
    # last flop, so that the port meets no logic (sign-off's electrical
    # check found all 16 scan outputs on bare flop outputs in r15 and
    # r19)
    set out [dict get $scan_ports out $chain]
    $out disconnect
    set buffer [odb::dbInst_create $block $scan_out_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# The scan outputs were tied low until now. A tie cell left with no
# load goes, and so does its net.
set removed_ties 0
foreach net [lsort -unique $old_out_nets] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { continue }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed_ties
        }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "removed $removed_ties tie cells from the scan outputs"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# The port ends of the chains are long nets, so they are buffered
# before the chains are read back.
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clk_routing_layer-$max_routing_layer
dont_use_cells
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
global_connect
check_supplies
set repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# ------------------------------------------------------------------
# Chains as connected
# ------------------------------------------------------------------
# The chains are read back from the netlist itself, through any
# buffer, so the list shows what was built rather than what was meant.
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[is_buffer $master] && [$iterm isInputSignal]} {
            set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet]]]
        }
    }
    return $loads
}

set list_file  $build_dir/$stage/scan_chains.txt
set flops_file $build_dir/$stage/scan_flops.txt
set output [open $list_file w]
puts $output "# chain position instance parity (1: QN is the scan input inverted)"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[dict get $scan_ports in $chain] getNet]
    set out [dict get $scan_ports out $chain]
    set position 0
    while {true} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain after position $position: [llength $loads] scan loads on net [$net getName]"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {$load ne $out} { error "chain $chain reaches [$load getName]" }
            break
        }
        if {[info exists placed($load)]} { error "chain $chain meets [$load getName] again" }
        set placed($load) $chain
        puts $output "$chain $position [plain_name $load] [expr {($position + 1) % 2}]"
        set net [[$load findITerm QN] getNet]
        incr position
    }
    lappend lengths $position
}
close $output

# Flops listed afresh, so that one the classification missed shows
set output [open $flops_file w]
puts $output "# instance domain first_stage"
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {![dict exists $domain $inst]} { error "[$inst getName] has no domain" }
    puts $output "[plain_name $inst] [dict get $domain $inst] [dict get $first_stage $inst]"
}
close $output

if {[scan_check $list_file $flops_file]} {
    error "scan chains break their rules, see $list_file"
}

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------
write_db $build_dir/$stage/$design_name.odb
write_verilog $build_dir/$stage/$design_name.v
stage_report $stage [list chain_lengths [join $lengths /] scan_wire_um [format %.0f $wire] \
    clock_groups $clock_group_count clock_group_hops $group_hops \
    removed_ties $removed_ties repair_cells $repair_buffers]
