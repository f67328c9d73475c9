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

# Loads of a clock net, through buffers, down to registers, gates and
# macros
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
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

# The tree builder's dummy loads are sinks too, on their input A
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
# so that no gated branch spans more than one tap. The copy shares the
# enable and scan enable, and every gate moves to the middle of its
# registers.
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

# Output nets of the clock gates
proc gated_clock_nets {} {
    set nets {}
    foreach gate [clock_gates] {
        lappend nets [[$gate findITerm GCLK] getNet]
    }
    return $nets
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

# Mean clock arrival over the registers below a net
proc branch_latency {net scene} {
    set arrivals {}
    foreach iterm [clock_sinks $net] {
        if {[is_register_clock $iterm]} {
            lappend arrivals [clock_arrival [iterm_name $iterm] $scene]
        }
    }
    return [mean $arrivals]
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
# Balance
# ------------------------------------------------------------------
# Delay cells ahead of a pin, one at a time, so that each lands next
# to the one before. The coarse cells go first. Counts are rounded
# down, so that a branch never passes the latest one, except for the
# fine cell in a last round.
proc delay_plan {delay {nearest 0}} {
    set plan {}
    foreach {cell step} $::clock_delay_steps {
        set count [expr {int(floor($delay / $step))}]
        if {$nearest && $cell eq [lindex $::clock_delay_steps end-1]} {
            set count [expr {int(floor($delay / $step + 0.5))}]
        }
        lappend plan $cell $count
        set delay [expr {$delay - $count * $step}]
    }
    return $plan
}

# Delay that a plan adds, by the present estimates
proc plan_delay {plan} {
    set delay 0.0
    foreach {cell count} $plan {
        set delay [expr {$delay + $count * [dict get $::clock_delay_steps $cell]}]
    }
    return $delay
}

proc delay_pin {pin_name delay {nearest 0}} {
    set added 0
    foreach {cell count} [delay_plan $delay $nearest] {
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell \
                -buffer_name clock_delay -net_name clock_delay
        }
        incr added $count
    }
    return $added
}

# Mean delay of each kind of delay cell placed so far, in place of its
# first estimate
proc measure_delay_steps {scene} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_delay* [$inst getName]]} {
            set name [$inst getName]
            dict lappend delays [[$inst getMaster] getName] \
                [expr {[clock_arrival $name/Y $scene] - [clock_arrival $name/A $scene]}]
        }
    }
    set steps {}
    foreach {cell step} $::clock_delay_cells {
        if {[dict exists $delays $cell]} {
            set step [mean [dict get $delays $cell]]
        }
        lappend steps $cell $step
    }
    set ::clock_delay_steps $steps
}

proc balance_clock_branches {scene} {
    set block [ord::get_db_block]
    set ::clock_delay_count 0
    set ::clock_delay_steps $::clock_delay_cells
    for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
        update_arrivals
        set latency {}
        set gate_taps {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match clock_register_tap_* $name]} {
                dict set latency $name/A [branch_latency [[$inst findITerm Y] getNet] $scene]
            } elseif {[string match clock_gate_tap_* $name]} {
                set gates {}
                foreach iterm [clock_sinks [[$inst findITerm Y] getNet]] {
                    set gate [$iterm getInst]
                    if {![is_clock_gate $gate]} { continue }
                    dict set gates [$gate getName]/CLK [branch_latency [[$gate findITerm GCLK] getNet] $scene]
                }
                dict set gate_taps $name/A $gates
                set latency [dict merge $latency $gates]
            }
        }
        set target [tcl::mathfunc::max {*}[dict values $latency]]

        # Delay shared by the gates of a region goes ahead of their tap
        set delays {}
        dict for {name value} $latency {
            dict set delays $name [expr {$target - $value}]
        }
        set last [expr {$round == $::clock_balance_rounds - 1}]
        dict for {tap gates} $gate_taps {
            set shared [tcl::mathfunc::min {*}[lmap value [dict values $gates] {expr {$target - $value}}]]
            dict set delays $tap $shared
            set shared [plan_delay [delay_plan $shared $last]]
            foreach gate [dict keys $gates] {
                dict set delays $gate [expr {[dict get $delays $gate] - $shared}]
            }
        }

        set added 0
        dict for {pin delay} $delays {
            incr added [delay_pin $pin $delay $last]
        }
        incr ::clock_delay_count $added
        puts [format "clock balance round %d: branches %.1f to %.1f ps, %d delay cells added, steps %s" \
                  $round [tcl::mathfunc::min {*}[dict values $latency]] $target $added $::clock_delay_steps]
        # Once no whole cell fits, the last round rounds the fine cells
        if {$added == 0} {
            if {$last} {
                break
            }
            set round [expr {$::clock_balance_rounds - 2}]
            continue
        }
        estimate_parasitics -placement
        update_arrivals
        measure_delay_steps $scene
    }
    return $::clock_delay_count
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
# tree builder's buffers. Delay cells are too weak to take the extra
# wire, and the SRAM buffers are leaves.
proc sram_join_points {port} {
    set points {}
    foreach driver [ungated_clock_drivers [[[ord::get_db_block] findBTerm $port] getNet]] {
        set name [[$driver getInst] getName]
        if {![string match clock_delay* $name] && ![string match clock_sram_* $name]} {
            lappend points $driver
        }
    }
    return $points
}

# Latest joining point near a pin whose edge arrives by a time
proc sram_join_point {points x y latest scene} {
    set best ""
    foreach driver $points {
        lassign [inst_centre [$driver getInst]] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $::sram_join_distance} { continue }
        set arrival [clock_arrival [iterm_name $driver] $scene]
        if {$arrival > $latest} { continue }
        if {$best eq "" || $arrival > $best_arrival} {
            set best $driver
            set best_arrival $arrival
        }
    }
    return $best
}

# Each SRAM clock pin gets a buffer of its own beside the pin, driven
# from the latest joining point that is early enough, and delay cells
# make up the rest of the lead over the registers that feed the SRAM.
# The buffer's delay is first estimated, then measured, and the point
# chosen again. Returns the lead of each SRAM.
proc join_macro_clocks {macros port scene} {
    set block  [ord::get_db_block]
    set points [sram_join_points $port]
    set targets {}
    set buffer_delays {}
    set buffers {}
    update_arrivals
    foreach name $macros {
        set macro [$block findInst $name]
        set registers {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend registers {*}[driving_registers [$iterm getNet] 3]
            }
        }
        set arrivals {}
        foreach register [lsort -unique $registers] {
            lappend arrivals [clock_arrival $register/CLK $scene]
        }
        if {![llength $arrivals]} {
            error "no register drives $name"
        }
        dict set targets $name [expr {[mean $arrivals] - $::sram_clock_lead}]
        dict set buffer_delays $name $::sram_buffer_delay
    }

    for {set round 0} {$round < 3} {incr round} {
        set moved 0
        dict for {name target} $targets {
            set clock_pin [[$block findInst $name] findITerm $::sram_clock_pin]
            if {$round > 0} {
                set late [expr {[clock_arrival $name/$::sram_clock_pin $scene] - $target}]
                if {$late < $::sram_lead_tolerance} { continue }
            }
            lassign [box_centre [$clock_pin getBBox]] pin_x pin_y
            set point [sram_join_point $points $pin_x $pin_y [expr {$target - [dict get $buffer_delays $name]}] $scene]
            if {$point eq ""} {
                error "no clock buffer within $::sram_join_distance um of $name is early enough"
            }
            if {![dict exists $buffers $name]} {
                set buffer "clock_sram_[incr ::clock_sram_count]"
                clock_buffer $buffer $::sram_clock_buffer $pin_x $pin_y [$point getNet]
                $clock_pin connect [$block findNet $buffer]
                dict set buffers $name $buffer
            } else {
                set input [[$block findInst [dict get $buffers $name]] findITerm A]
                $input disconnect
                $input connect [$point getNet]
            }
            incr moved
        }
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
        update_arrivals
        dict for {name buffer} $buffers {
            set driver [[[[$block findInst $buffer] findITerm A] getNet] getFirstOutput]
            dict set buffer_delays $name [expr {[clock_arrival $name/$::sram_clock_pin $scene]
                                                - [clock_arrival [iterm_name $driver] $scene]}]
        }
    }

    # Delay cells for the rest, at the corner's own steps
    for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
        measure_delay_steps $scene
        set added 0
        dict for {name target} $targets {
            set short [expr {$target - [clock_arrival $name/$::sram_clock_pin $scene]}]
            incr added [delay_pin [dict get $buffers $name]/A $short 1]
        }
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
        update_arrivals
    }

    set leads {}
    dict for {name target} $targets {
        dict set leads $name [expr {$target + $::sram_clock_lead - [clock_arrival $name/$::sram_clock_pin $scene]}]
    }
    return $leads
}
