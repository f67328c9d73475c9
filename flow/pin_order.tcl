# ------------------------------------------------------------------
# pin_order.tcl -- pin order and LEF abstract of the routed block
# ------------------------------------------------------------------
source flow/settings.tcl

set views $::env(VIEWS_DIR)

# The final database, or a DEF of a test case
if {[info exists ::env(VIEWS_DEF)]} {
    read_lef $tech_lef
    read_def $::env(VIEWS_DEF)
} else {
    read_db $::env(VIEWS_FINAL).odb
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Expected edge of each interface, by port name
set interface_sides {
    est_*     north
    rpt_*     south
    clk       west
    rst_n     west
    reg_*     west
    scan_*    west
}
set side_layers [list north $pin_layer_vertical south $pin_layer_vertical west $pin_layer_horizontal \
                      east $pin_layer_horizontal]
set supply_layer M7

proc expected_side {name} {
    foreach {pattern side} $::interface_sides {
        if {[string match $pattern $name]} { return $side }
    }
    return unknown
}

# ------------------------------------------------------------------
# Pins from the routed database
# ------------------------------------------------------------------
set rows {}
set errors 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $supply_layer} {
                    puts "FAIL $name has a shape on $layer, not $supply_layer"
                    incr errors
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        puts "FAIL $name has [llength $bpins] pins"
        incr errors
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$side ne [expected_side $name]} {
        puts "FAIL $name lies on the $side edge, [expected_side $name] expected"
        incr errors
    } elseif {$layer ne [dict get $side_layers $side]} {
        puts "FAIL $name is on $layer, [dict get $side_layers $side] expected"
        incr errors
    }
    set position [expr {$side in {north south} ? $x : $y}]
    lappend rows [list $side $position $name [string tolower [$bterm getIoType]] $layer $x $y]
}

# ------------------------------------------------------------------
# Pin order: each edge from its south-west corner
# ------------------------------------------------------------------
set file [open $views/${design_name}_pins.txt w]
puts $file [format "# %-14s %-7s %-6s %-5s %10s %10s" pin direction side layer x_um y_um]
foreach side {west north south east} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side position name direction layer x y
        puts $file [format "%-16s %-7s %-6s %-5s %10.3f %10.3f" $name $direction $side $layer $x $y]
    }
}
close $file
puts "pin order: [llength $rows] signal pins, $errors errors"

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views/$design_name.lef

# Every routing layer is obstructed over the routed area
set file [open $views/$design_name.lef]
set lef [read $file]
close $file
set obstructions ""
regexp {\n  OBS\n(.*?)\n  END\n} $lef match obstructions
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
        lappend open_layers $layer
    }
}
if {[llength $open_layers]} {
    puts "FAIL the LEF abstract has no obstruction on [join $open_layers {, }]"
    incr errors
}

if {$errors} {
    error "pin order and LEF abstract: $errors errors"
}
