# ------------------------------------------------------------------
# clock_tree.tcl -- clock trunk, taps, gate balance and SRAM joins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_centre {inst} {
    return [box_centre [$inst getBBox]]
}

# The outline is cut into columns and row bands, one tap each
proc clock_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    set ::clock_core_x0      [microns [$core xMin]]
    set ::clock_core_y0      [microns [$core yMin]]
    set ::clock_core_width   [microns [$core dx]]
    set ::clock_core_height  [microns [$core dy]]
    set ::clock_column_width [expr {$::clock_core_width / $::clock_tap_columns}]
    set ::clock_band_height  [expr {$::clock_core_height / $::clock_tap_rows}]
    set ::clock_keepouts     [macro_keepouts]
}

proc region_of {x y} {
    set column [expr {int(($x - $::clock_core_x0) / $::clock_column_width)}]
    set band   [expr {int(($y - $::clock_core_y0) / $::clock_band_height)}]
    set column [expr {min($::clock_tap_columns - 1, max(0, $column))}]
    set band   [expr {min($::clock_tap_rows - 1, max(0, $band))}]
    return ${column}_$band
}

proc region_centre {region} {
    lassign [split $region _] column band
    return [list [expr {$::clock_core_x0 + $::clock_column_width * ($column + 0.5)}] \
                 [expr {$::clock_core_y0 + $::clock_band_height * ($band + 0.5)}]]
}

# Macro outlines with their halo and a site of margin, in um
proc macro_keepouts {} {
    set boxes {}
    set margin [expr {$::macro_halo + 1.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
                            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
    return $boxes
}

# A point inside a keep-out moves along x to the nearer side of it
proc clear_of_macros {x y} {
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach box $::clock_keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
            }
        }
    }
    return $x
}

# Cell centred on a point, on the site grid, oriented as its row. The
# legalizer takes it from there.
proc place_cell {inst x y} {
    set block  [ord::get_db_block]
    set master [$inst getMaster]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set x [clear_of_macros $x $y]
    set row  [expr {int(round(([dbu $y] - [$core yMin] - [$master getHeight] / 2.0) / [$site getHeight]))}]
    set row  [expr {max(0, min($row, [$core dy] / [$site getHeight] - 1))}]
    set left [expr {[dbu $x] - [$master getWidth] / 2 - [$core xMin]}]
    set left [expr {max(0, min($left, [$core dx] - [$master getWidth]))}]
    set left [expr {[$core xMin] + round(double($left) / [$site getWidth]) * [$site getWidth]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $left [expr {[$core yMin] + $row * [$site getHeight]}]
    $inst setPlacementStatus PLACED
}

proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    place_cell $inst $x $y
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Buffer driven by a net, with a new clock net of its own name
proc clock_buffer {name master x y input_net} {
    set inst [new_cell $name $master $x $y]
    set output_net [new_clock_net $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
}

proc is_clock_buffer {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::clock_buffer_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_clock_gate {inst} {
    return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Clock pin of a register, neither a gate nor an SRAM. The tree
# builder's dummy loads take the clock on their input A, so they are
# left out too.
proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# Clock pins of the macros on a net are disconnected, and returned as
# instance names
proc disconnect_macro_clocks {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set macros {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    return $macros
}

# ------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------
# A gate whose registers lie in several regions gets a copy in each,
# so that no gated branch spans more than one tap. Within a region the
# registers are then halved at the median along the longer side of
# their bounding box until a group is small and close enough for one
# gate to drive it without a tree. Every copy shares the enable and scan
# enable, takes the leaf gate master, and moves to the middle of its
# registers; the tree builder then reaches the copies from the gate
# tap as sinks.

# Sinks in groups of at most limit sinks whose bounding box has at most
# span um of half perimeter
proc leaf_clusters {iterms limit span} {
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $limit && $dx + $dy <= $span)} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [leaf_clusters [lrange $sorted $half end] $limit $span]]
}
proc clock_gate_leaf_master {} {
    set master [[ord::get_db] findMaster $::clock_gate_leaf_master]
    if {$master eq "NULL"} {
        error "no master $::clock_gate_leaf_master"
    }
    return $master
}

proc split_clock_gates {} {
    set block  [ord::get_db_block]
    set copies 0
    foreach gate [clock_gates] {
        set gated [[$gate findITerm GCLK] getNet]
        set groups {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            dict lappend groups [region_of {*}[inst_centre [$iterm getInst]]] $iterm
        }
        # Leaf groups within each region
        set split {}
        dict for {region iterms} $groups {
            set index 0
            foreach cluster [leaf_clusters $iterms $::clock_gate_leaf_sinks $::clock_gate_leaf_span] {
                dict set split ${region}_$index $cluster
                incr index
            }
        }
        set groups $split
        $gate swapMaster [clock_gate_leaf_master]
        set largest ""
        dict for {region iterms} $groups {
            if {$largest eq "" || [llength $iterms] > [llength [dict get $groups $largest]]} {
                set largest $region
            }
        }
        dict for {region iterms} $groups {
            set inst $gate
            if {$region ne $largest} {
                set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
                foreach pin {CLK ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [new_clock_net "[$gated getName]_$region"]
                [$inst findITerm GCLK] connect $net
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set x 0.0
            set y 0.0
            foreach iterm $iterms {
                lassign [inst_centre [$iterm getInst]] sink_x sink_y
                set x [expr {$x + $sink_x / [llength $iterms]}]
                set y [expr {$y + $sink_y / [llength $iterms]}]
            }
            place_cell $inst $x $y
        }
    }
    return $copies
}

# Buffers and gates of the tree below a port, delay cells included
proc clock_tree_cells {port} {
    return [clock_cells_below [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc clock_cells_below {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend cells $inst {*}[clock_cells_below $output]
        }
    }
    return $cells
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------
proc trunk_name {} {
    return "clock_trunk_[incr ::clock_trunk_count]"
}

# Repeaters along an L-shaped wire, first along y, then along x. Their
# number follows the nominal length, so mirrored branches get the same
# count wherever a macro moves a buffer.
proc clock_wire {net x0 y0 x1 y1} {
    set rise   [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count  [expr {int(ceil($length / $::clock_trunk_spacing)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set distance [expr {$length * $i / ($count + 1)}]
        if {$distance <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
            set y $y1
        }
        set net [clock_buffer [trunk_name] $::clock_trunk_buffer $x $y $net]
    }
    return $net
}

# Binary tree along the centre line. A node over two columns drives
# the wires to the four regions of those columns, whose tap nets are
# returned by region.
proc clock_branch {net x y columns} {
    set net [clock_buffer [trunk_name] $::clock_trunk_buffer $x $y $net]
    if {[llength $columns] <= 2} {
        set wires {}
        foreach column $columns {
            for {set band 0} {$band < $::clock_tap_rows} {incr band} {
                set region ${column}_$band
                lassign [region_centre $region] tap_x tap_y
                dict set wires $region [clock_wire $net $x $y $tap_x $tap_y]
            }
        }
        return $wires
    }
    set half  [expr {[llength $columns] / 2}]
    set wires {}
    foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
        set part_x [expr {$::clock_core_x0 + $::clock_column_width * ([lindex $part 0] + [lindex $part end] + 1) / 2.0}]
        set wires [dict merge $wires [clock_branch [clock_wire $net $x $y $part_x $y] $part_x $y $part]]
    }
    return $wires
}

# Root at the clock pin, a wire to the middle of the core and the tree
# from there. In each region one tap drives the registers and another
# the clock gates. Returns the tap nets.
proc build_clock_trunk {port} {
    set block [ord::get_db_block]
    set ::clock_trunk_count 0

    set bterm    [$block findBTerm $port]
    set port_net [$bterm getNet]
    set pin_y    [lindex [box_centre [$bterm getBBox]] 1]
    set root_x   [expr {$::clock_core_x0 + 1.0}]
    set centre_x [expr {$::clock_core_x0 + $::clock_core_width / 2}]
    set centre_y [expr {$::clock_core_y0 + $::clock_core_height / 2}]

    set sinks {}
    foreach iterm [$port_net getITerms] {
        lappend sinks $iterm
    }
    set root_net [clock_buffer clock_root $::clock_trunk_buffer $root_x $pin_y $port_net]

    set columns {}
    for {set column 0} {$column < $::clock_tap_columns} {incr column} {
        lappend columns $column
    }
    set wires [clock_branch [clock_wire $root_net $root_x $pin_y $centre_x $centre_y] $centre_x $centre_y $columns]

    # Registers to the register tap of their region, gates to the gate
    # tap
    set loads {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set kind [expr {[is_clock_gate $inst] ? "gate" : "register"}]
        dict lappend loads [region_of {*}[inst_centre $inst]] $kind $iterm
    }
    set taps {}
    dict for {region wire} $wires {
        lassign [region_centre $region] tap_x tap_y
        foreach {kind iterm} [expr {[dict exists $loads $region] ? [dict get $loads $region] : {}}] {
            set tap clock_${kind}_tap_$region
            set tap_net [$block findNet $tap]
            if {$tap_net eq "NULL"} {
                set tap_net [clock_buffer $tap $::clock_trunk_buffer $tap_x $tap_y $wire]
                lappend taps $tap_net
            }
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    puts "clock trunk: [expr {$::clock_trunk_count + 1}] buffers, [llength $taps] taps, [llength $sinks] sinks moved"
    return $taps
}

# ------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------
# Arrivals are found on demand, so a search runs first after each edit
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

# The search for an arrival at one pin stops at that pin's level, so
# asking at every clock pin below the tree times the clock network
# without the data paths, after an edit too
proc update_clock_arrivals {} {
    foreach pin $::clock_probe_pins {
        get_property [get_pins $pin] arrival_max_rise
    }
}

# Late arrival of the rising clock edge at a pin in one scene, in ps
proc clock_arrival {pin_name scene} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set found  ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^} [$path tag] -> path_scene] && $path_scene eq $scene} {
            set found [expr {[sta::time_sta_ui [$path arrival]]}]
        }
    }
    $paths finish
    return $found
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Arrival at every register clock pin of a clock, with its spread
proc clock_latencies {clock scene} {
    update_arrivals
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]} { continue }
        set arrival [clock_arrival [get_full_name $pin] $scene]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

# ------------------------------------------------------------------
# Clock map
# ------------------------------------------------------------------
# Register clock pins below each point that is balanced: the input of
# a register tap or the clock pin of a gate. Delay cells go in front of
# these pins, so the map holds while they are added. The gates below
# each gate tap are listed by the tap's input.
proc map_clock_tree {port} {
    set ::clock_branches  {}
    set ::clock_gate_taps {}
    map_clock_net [[[ord::get_db_block] findBTerm $port] getNet] "" ""
}

proc map_clock_net {net branch gate_tap} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[is_clock_gate $inst]} {
            dict set ::clock_branches $name/CLK {}
            if {$gate_tap ne ""} {
                dict lappend ::clock_gate_taps $gate_tap $name/CLK
            }
            map_clock_net [[$inst findITerm GCLK] getNet] $name/CLK ""
        } elseif {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} { continue }
            if {[string match clock_register_tap_* $name]} {
                dict set ::clock_branches $name/A {}
                map_clock_net $output $name/A ""
            } elseif {[string match clock_gate_tap_* $name]} {
                map_clock_net $output "" $name/A
            } else {
                map_clock_net $output $branch $gate_tap
            }
        } elseif {$branch ne "" && [is_register_clock $iterm]} {
            dict lappend ::clock_branches $branch [iterm_name $iterm]
        }
    }
}

proc find_iterm {pin_name} {
    set split [string last / $pin_name]
    set inst  [[ord::get_db_block] findInst [string range $pin_name 0 $split-1]]
    if {$inst eq "NULL"} {
        return ""
    }
    return [$inst findITerm [string range $pin_name $split+1 end]]
}

proc mean_arrival {pins scene} {
    return [mean [lmap pin $pins {clock_arrival $pin $scene}]]
}

# ------------------------------------------------------------------
# Delay chains
# ------------------------------------------------------------------
# Delay cells are made and removed in the database directly, in front
# of one pin. Each lands on the pin, so a long wire ahead of the pin
# stays driven by the strong cell that drove it before, and the
# legalizer moves the chain aside later.
proc insert_delay {pin_name master} {
    set block [ord::get_db_block]
    set iterm [find_iterm $pin_name]
    while {[$block findInst clock_delay_[incr ::clock_delay_count]] ne "NULL"} {}
    lassign [box_centre [$iterm getBBox]] x y
    set input  [$iterm getNet]
    set output [clock_buffer clock_delay_$::clock_delay_count $master $x $y $input]
    $iterm disconnect
    $iterm connect $output
}

# Delay cells in front of a pin, the one next to the pin first
proc delay_chain {pin_name} {
    set chain {}
    set net [[find_iterm $pin_name] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc remove_delays {pin_name} {
    set chain [delay_chain $pin_name]
    if {![llength $chain]} {
        return
    }
    set iterm [find_iterm $pin_name]
    set input [[[lindex $chain end] findITerm A] getNet]
    $iterm disconnect
    foreach inst $chain {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    $iterm connect $input
}

proc chain_masters {pin_name} {
    return [lsort [lmap inst [delay_chain $pin_name] {[$inst getMaster] getName}]]
}

# Delay of the chain in front of a pin, in ps
proc chain_delay {pin_name scene} {
    set chain [delay_chain $pin_name]
    if {![llength $chain]} {
        return 0.0
    }
    return [expr {[clock_arrival $pin_name $scene] - [clock_arrival [[lindex $chain end] getName]/A $scene]}]
}

# Mean delay of each master at each scene over the chains placed so
# far, in place of its first estimate
proc measure_delay_steps {pins} {
    set delays {}
    foreach pin $pins {
        if {[find_iterm $pin] eq ""} { continue }
        foreach inst [delay_chain $pin] {
            set name [$inst getName]
            foreach scene $::corners {
                dict lappend delays [[$inst getMaster] getName]/$scene \
                    [expr {[clock_arrival $name/Y $scene] - [clock_arrival $name/A $scene]}]
            }
        }
    }
    dict for {key values} $delays {
        dict set ::clock_delay_steps $key [mean $values]
    }
}

# Every mix of delay cells up to a count, as its masters and its delay
# at each scene, fewest cells first
proc delay_mixes {} {
    set masters [dict keys $::clock_delay_masters]
    set mixes {}
    foreach counts [count_mixes [llength $masters] $::clock_delay_max_cells] {
        set cells {}
        set delays [lrepeat [llength $::corners] 0.0]
        foreach master $masters count $counts {
            for {set i 0} {$i < $count} {incr i} {
                lappend cells $master
                set delays [lmap delay $delays scene $::corners {
                    expr {$delay + [dict get $::clock_delay_steps $master/$scene]}
                }]
            }
        }
        lappend mixes [list [llength $cells] [lsort $cells] {*}$delays]
    }
    return [lsort -integer -index 0 $mixes]
}

proc count_mixes {kinds left} {
    if {$kinds == 0} {
        return {{}}
    }
    set mixes {}
    for {set count 0} {$count <= $left} {incr count} {
        foreach rest [count_mixes [expr {$kinds - 1}] [expr {$left - $count}]] {
            lappend mixes [concat $count $rest]
        }
    }
    return $mixes
}

# Mix closest to the wanted delay at each scene. The error is the
# worse of the scenes, plus a small charge for each cell; scenes given
# a zero weight are left out. With a ceiling, no scene may exceed its
# wanted delay.
proc best_mix {mixes wanted weights {ceiling 0}} {
    set best {}
    set best_error 1e9
    foreach mix $mixes {
        set cells [lindex $mix 0]
        set error [expr {$cells * $::clock_delay_cell_charge}]
        if {$error >= $best_error} {
            break
        }
        set fits 1
        foreach delay [lrange $mix 2 end] want $wanted weight $weights {
            if {$ceiling && $delay > $want} {
                set fits 0
                break
            }
            set error [expr {max($error, $weight * abs($want - $delay) + $cells * $::clock_delay_cell_charge)}]
        }
        if {$fits && $error < $best_error} {
            set best $mix
            set best_error $error
        }
    }
    return [list $best $best_error]
}

# Chain in front of a pin replaced by a mix of cells
proc build_chain {pin_name cells} {
    remove_delays $pin_name
    foreach master $cells {
        insert_delay $pin_name $master
    }
}

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------
# Branch latency without the delay cells in front of the branch and in
# front of its gate tap, at each scene
proc branch_bases {} {
    set bases {}
    set tap_of {}
    dict for {tap gates} $::clock_gate_taps {
        foreach gate $gates {
            dict set tap_of $gate $tap
        }
    }
    dict for {pin registers} $::clock_branches {
        if {![llength $registers]} { continue }
        set base {}
        foreach scene $::corners {
            set latency [expr {[mean_arrival $registers $scene] - [chain_delay $pin $scene]}]
            if {[dict exists $tap_of $pin]} {
                set latency [expr {$latency - [chain_delay [dict get $tap_of $pin] $scene]}]
            }
            lappend base $latency
        }
        dict set bases $pin $base
    }
    return $bases
}

# Chains for one pass over the branches, as pins and their new mixes.
# Every branch is brought to the latest branch's latency at both scenes
# by its own chain, rebuilt where a new mix is closer by more than the
# tolerance. On the first pass the gates of a gate tap share a chain
# ahead of the tap, as long as the shortest of theirs at both scenes.
proc balance_plan {mixes first} {
    set bases   [branch_bases]
    set targets {}
    foreach index [lsearch -all $::corners *] {
        lappend targets [tcl::mathfunc::max {*}[lmap base [dict values $bases] {lindex $base $index}]]
    }
    set weights [lrepeat [llength $::corners] 1.0]
    set plan {}

    # Shared chains ahead of the gate taps. A chain that makes one of
    # its gates late is rebuilt shorter.
    set tap_of {}
    set tap_delays {}
    dict for {tap gates} $::clock_gate_taps {
        set balanced {}
        foreach gate $gates {
            dict set tap_of $gate $tap
            if {[dict exists $bases $gate]} {
                lappend balanced $gate
            }
        }
        if {![llength $balanced]} { continue }
        set delays [lmap scene $::corners {chain_delay $tap $scene}]
        set wanted {}
        set late 0
        foreach index [lsearch -all $::corners *] target $targets delay $delays {
            set shortest [tcl::mathfunc::min {*}[lmap gate $balanced {
                expr {$target - [lindex [dict get $bases $gate] $index]}
            }]]
            lappend wanted [expr {$shortest - $::clock_delay_cell_charge}]
            if {$delay > $shortest + $::clock_balance_tolerance} {
                set late 1
            }
        }
        dict set tap_delays $tap $delays
        if {$first || $late} {
            set mix [lindex [best_mix $mixes $wanted $weights 1] 0]
            if {[lindex $mix 1] ne [chain_masters $tap]} {
                lappend plan $tap [lindex $mix 1]
                dict set tap_delays $tap [lrange $mix 2 end]
            }
        }
    }

    # Chains of the branches
    dict for {pin base} $bases {
        set tap_delay [lrepeat [llength $::corners] 0.0]
        if {[dict exists $tap_of $pin] && [dict exists $tap_delays [dict get $tap_of $pin]]} {
            set tap_delay [dict get $tap_delays [dict get $tap_of $pin]]
        }
        set wanted {}
        set error 0.0
        foreach scene $::corners target $targets latency $base extra $tap_delay {
            set want [expr {$target - $latency - $extra}]
            lappend wanted $want
            set error [expr {max($error, abs($want - [chain_delay $pin $scene]))}]
        }
        lassign [best_mix $mixes $wanted $weights] mix mix_error
        if {$mix_error + $::clock_balance_tolerance < $error && [lindex $mix 1] ne [chain_masters $pin]} {
            lappend plan $pin [lindex $mix 1]
        }
    }
    return $plan
}

# Spread of the register arrivals of the map at each scene
proc branch_spread {} {
    set spread {}
    foreach scene $::corners {
        set arrivals {}
        foreach registers [dict values $::clock_branches] {
            foreach register $registers {
                lappend arrivals [clock_arrival $register $scene]
            }
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend spread [format "%s %.1f ps (%.1f to %.1f)" $scene [expr {$high - $low}] $low $high]
    }
    return [join $spread ", "]
}

# ------------------------------------------------------------------
# SRAM joins
# ------------------------------------------------------------------
# Outputs of the buffers of the ungated tree, the joining points for
# the SRAM clocks
proc ungated_clock_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend drivers [$inst findITerm Y] {*}[ungated_clock_drivers $output]
            }
        }
    }
    return $drivers
}

# Registers that drive a net, through buffers that repair added
proc driving_registers {net depth} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers [$inst getName]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend registers {*}[driving_registers [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $registers
}

# Joining points for an SRAM clock: outputs of the trunk and of the
# tree builder's buffers, as instance names. Delay cells are too weak
# to take the extra wire, and the SRAM buffers are leaves.
proc sram_join_points {port} {
    set points {}
    foreach driver [ungated_clock_drivers [[[ord::get_db_block] findBTerm $port] getNet]] {
        set name [[$driver getInst] getName]
        if {![string match clock_delay_* $name] && ![string match clock_sram_* $name]} {
            lappend points $name
        }
    }
    return $points
}

# Latest joining point near a pin whose edge arrives by a time
proc sram_join_point {points x y latest scene} {
    set block [ord::get_db_block]
    set best ""
    foreach point $points {
        lassign [inst_centre [$block findInst $point]] point_x point_y
        if {abs($point_x - $x) + abs($point_y - $y) > $::sram_join_distance} { continue }
        set arrival [clock_arrival $point/Y $scene]
        if {$arrival > $latest} { continue }
        if {$best eq "" || $arrival > $best_arrival} {
            set best $point
            set best_arrival $arrival
        }
    }
    return $best
}

# Registers that feed each SRAM, by SRAM
proc sram_registers {macros} {
    set block [ord::get_db_block]
    set feeds {}
    foreach name $macros {
        set registers {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend registers {*}[driving_registers [$iterm getNet] 3]
            }
        }
        if {![llength $registers]} {
            error "no register drives $name"
        }
        dict set feeds $name [lmap register [lsort -unique $registers] {string cat $register /CLK}]
    }
    return $feeds
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven
# from the latest joining point that is early enough, and a chain in
# front of the buffer makes up the rest of the lead over the registers
# that feed the SRAM. A buffer that comes out late even without a chain
# moves to an earlier point. Returns the edits as SRAMs with a point to
# join or a mix for the chain.
proc join_plan {feeds mixes scene} {
    set block   [ord::get_db_block]
    set weights [lmap corner $::corners {expr {$corner eq $scene ? 1.0 : 0.0}}]
    set plan {}
    dict for {name registers} $feeds {
        set target [expr {[mean_arrival $registers $scene] - $::sram_clock_lead}]
        set buffer [$block findInst clock_sram_$name]
        if {$buffer eq "NULL"} {
            lassign [box_centre [[[$block findInst $name] findITerm $::sram_clock_pin] getBBox]] pin_x pin_y
            set latest [expr {$target - $::sram_buffer_delay - $::sram_join_margin}]
            lappend plan $name [list point [sram_join_point $::sram_points $pin_x $pin_y $latest $scene]]
            continue
        }

        set input  clock_sram_$name/A
        set chain  [chain_delay $input $scene]
        set want   [expr {$target - [clock_arrival $name/$::sram_clock_pin $scene] + $chain}]
        if {$want < -$::sram_lead_tolerance} {
            set driver [[[lindex [concat [delay_chain $input] $buffer] end] findITerm A] getNet]
            set latest [expr {[clock_arrival [iterm_name [$driver getFirstOutput]] $scene] + $want - $::sram_join_margin}]
            lassign [inst_centre $buffer] pin_x pin_y
            lappend plan $name [list point [sram_join_point $::sram_points $pin_x $pin_y $latest $scene]]
            continue
        }
        set wanted [lmap corner $::corners {expr {$corner eq $scene ? $want : 0.0}}]
        lassign [best_mix $mixes $wanted $weights] mix mix_error
        if {$mix_error + $::clock_balance_tolerance < abs($want - $chain) && [lindex $mix 1] ne [chain_masters $input]} {
            lappend plan $name [list chain [lindex $mix 1]]
        }
    }
    return $plan
}

proc join_sram {name point} {
    set block [ord::get_db_block]
    if {$point eq ""} {
        error "no clock buffer within $::sram_join_distance um of $name is early enough"
    }
    set point_net [[[$block findInst $point] findITerm Y] getNet]
    set buffer    [$block findInst clock_sram_$name]
    if {$buffer eq "NULL"} {
        set clock_pin [[$block findInst $name] findITerm $::sram_clock_pin]
        lassign [box_centre [$clock_pin getBBox]] pin_x pin_y
        clock_buffer clock_sram_$name $::sram_clock_buffer $pin_x $pin_y $point_net
        $clock_pin connect [$block findNet clock_sram_$name]
        return
    }
    remove_delays clock_sram_$name/A
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $point_net
}

# Lead of each SRAM clock over the mean of its registers, in ps
proc sram_leads {feeds scene} {
    set leads {}
    dict for {name registers} $feeds {
        dict set leads $name [expr {[mean_arrival $registers $scene] - [clock_arrival $name/$::sram_clock_pin $scene]}]
    }
    return $leads
}

# ------------------------------------------------------------------
# Wire estimates while the tree is edited
# ------------------------------------------------------------------
# The tree stage balances on placement estimates. The global route
# stage balances again on the routed guides: edits are then made
# between the router's incremental start and end, and the parasitics
# come from the guides.
set ::clock_wire_estimate placement

proc clock_edits_begin {} {
    if {$::clock_wire_estimate eq "global_routing"} {
        global_route -start_incremental
    }
}

proc clock_edits_end {} {
    if {$::clock_wire_estimate eq "global_routing"} {
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------
# Balance and joins together
# ------------------------------------------------------------------
# Every pass is planned from one timing of the placed tree, then the
# chains and joins are made, legalized, and the wires estimated again.
# The SRAMs join from the second pass on, once the branches are near
# their latency, and their targets follow the registers on every pass,
# since the joins load the tree. A balance of a built tree (fresh 0)
# measures its delay cells and may change the SRAM joins from the
# first pass on, and keeps the chains ahead of the gate taps unless one
# makes a gate late.
proc balance_clock_tree {port feeds scene {fresh 1}} {
    set ::clock_delay_steps {}
    dict for {master delays} $::clock_delay_masters {
        foreach corner $::corners delay $delays {
            dict set ::clock_delay_steps $master/$corner $delay
        }
    }
    set macros [dict keys $feeds]
    set ::sram_points [sram_join_points $port]
    set ::clock_probe_pins [concat {*}[dict values $::clock_branches] \
                                [lmap name $macros {string cat $name / $::sram_clock_pin}]]
    set pins [concat [dict keys $::clock_branches] [dict keys $::clock_gate_taps] \
                  [lmap name $macros {string cat clock_sram_$name /A}]]
    update_clock_arrivals
    for {set pass 0} {$pass < $::clock_balance_rounds} {incr pass} {
        if {$pass > 0 || !$fresh} {
            measure_delay_steps $pins
        }
        set mixes  [delay_mixes]
        set chains [balance_plan $mixes [expr {$fresh && $pass == 0}]]
        set joins  {}
        if {$pass > 0 || !$fresh} {
            set joins [join_plan $feeds $mixes $scene]
        }
        set changed [expr {[llength $chains] / 2}]
        set joined  [expr {[llength $joins] / 2}]
        if {$changed + $joined > 0} {
            clock_edits_begin
            foreach {pin cells} $chains {
                build_chain $pin $cells
            }
            foreach {name edit} $joins {
                lassign $edit kind value
                if {$kind eq "point"} {
                    join_sram $name $value
                } else {
                    build_chain clock_sram_$name/A $value
                }
            }
            detailed_placement -max_displacement $::max_displacement
            clock_edits_end
        }
        update_clock_arrivals
        puts "clock balance pass $pass: $changed branch chains and $joined SRAM clocks changed, [branch_spread]"
        if {$pass > 1 && $changed + $joined <= $::clock_balance_settled} {
            break
        }
    }
    set cells 0
    foreach pin $pins {
        incr cells [llength [delay_chain $pin]]
    }
    return $cells
}
