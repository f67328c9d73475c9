# ------------------------------------------------------------------
# clock_skew.tcl -- core clock skew per corner and domain
# ------------------------------------------------------------------
source flow/settings.tcl
set_thread_count $thread_count

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# The routed database with its parasitics and the functional SDC, or a
# netlist with an SDC of its own
set layout  $build_dir/final/$design_name.odb
set spef    $build_dir/final/$design_name.spef
set sdc     constraints/${design_name}_func.sdc
set netlist {}
if {[info exists ::env(SKEW_DB)]}      { set layout  $::env(SKEW_DB) }
if {[info exists ::env(SKEW_SPEF)]}    { set spef    $::env(SKEW_SPEF) }
if {[info exists ::env(SKEW_SDC)]}     { set sdc     $::env(SKEW_SDC) }
if {[info exists ::env(SKEW_NETLIST)]} { set netlist $::env(SKEW_NETLIST) }

set skew_limit   80.0
set skew_corners {SS FF TT}
set domains      {clk reg_clk}
set vts          {L R SL}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
# The kit's fast RVT library gives XOR and half-adder cells one more
# arc than the slow one, which each read reports.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners {*}$skew_corners
foreach corner $skew_corners {
    foreach vt $vts {
        foreach file [stdcell_libs $vt $corner] {
            read_liberty -corner $corner $file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

if {$netlist ne ""} {
    read_lef $tech_lef
    foreach vt $vts {
        read_lef [stdcell_lef $vt]
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
    read_verilog $netlist
    link_design [file rootname [file tail $netlist]]
    set layout $netlist
} else {
    read_db $layout
}

set ::clock_tree_built 1
read_sdc $sdc

# A test netlist has no parasitics and says so with an empty SKEW_SPEF.
# A clock tree before routing takes SKEW_SPEF=placement, which gives
# estimates with the flow's wire models.
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock  -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
} elseif {$spef ne ""} {
    # Every net of the SPEF must be a net of the layout. The detailed
    # route database keeps the clock nets' first names while its SPEF
    # has the unique ones (flow/parasitics.tcl), and read so, 1,000 and
    # more clock nets went untimed and the skew of r28 read 65.8 ps at
    # SS where the final database gives 93.4 ps (r30).
    utl::teeStringBegin
    foreach corner $skew_corners {
        read_spef -corner $corner $spef
    }
    set spef_log [utl::teeStringEnd]
    set unmatched [regexp -all -line {STA-165[0-9]\].* not found} $spef_log]
    if {$unmatched > 0} {
        puts "FAIL parasitics: $unmatched SPEF nets or pins are not in $layout"
        exit 1
    }
} else {
    puts "note: no parasitics, wires are not timed"
}
puts "checking $layout with $sdc, parasitics [expr {$spef eq "" ? "none" : $spef}]"

# Arrivals on every vertex
report_checks -path_delay max -format end > /dev/null

# ------------------------------------------------------------------
# Clock arrival at each register clock pin
# ------------------------------------------------------------------
# The late rising arrival of each scene is read from the pin's path
# tags, whose text starts with the scene and names the clock, because
# get_property gives the worst over all scenes. Late arrivals carry the
# SDC's 5% derate, so the skew reads up to 5% above the plain spread.
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst   [sta::Pin_instance $pin]
    set kind   [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "sram" : "flop"}]
    set name   [get_full_name $pin]
    set seen   {}
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag  [split [sta::Path_tag $path]]
        set corner [lindex $tag 1]
        set clock  [lindex $tag 3]
        if {$corner ni $skew_corners || $clock ni $domains || [lindex $tag 4] ne "^"} { continue }
        lappend arrival($corner,$clock,$kind) [list [expr {[$path arrival] * 1e12}] $name]
        lappend seen $clock
    }
    $paths finish
    if {$kind eq "flop" && [llength [lsort -unique $seen]] != 1} {
        lappend unclocked $name
    }
}

# An SRAM's clock pin is a register pin only through its Liberty, so
# the macros are counted again from the database.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr srams }
}

# ------------------------------------------------------------------
# Skew over the flops of each domain
# ------------------------------------------------------------------
set failures 0
if {[info exists unclocked]} {
    puts [format "FAIL %d flops without exactly one domain clock, first %s" \
        [llength $unclocked] [lindex $unclocked 0]]
    incr failures
}
foreach corner $skew_corners {
    foreach clock $domains {
        if {![info exists arrival($corner,$clock,flop)]} {
            puts [format "%-2s %-7s FAIL no flops clocked" $corner $clock]
            incr failures
            continue
        }
        set flops [lsort -real -index 0 $arrival($corner,$clock,flop)]
        lassign [lindex $flops 0]   earliest earliest_name
        lassign [lindex $flops end] latest   latest_name
        set sum 0.0
        foreach entry $flops { set sum [expr {$sum + [lindex $entry 0]}] }
        set mean [expr {$sum / [llength $flops]}]
        set skew [expr {$latest - $earliest}]
        set passed [expr {$skew <= $skew_limit}]
        if {!$passed} { incr failures }
        puts [format "%-2s %-7s %s skew %6.1f ps (limit %.0f) over %d flops, arrival %.1f to %.1f ps, mean %.1f, earliest %s, latest %s" \
            $corner $clock [expr {$passed ? "PASS" : "FAIL"}] $skew $skew_limit [llength $flops] \
            $earliest $latest $mean $earliest_name $latest_name]

        # SRAM clock pins are built ahead of the flops on purpose, so
        # their offset is reported and not judged.
        if {[info exists arrival($corner,$clock,sram)]} {
            set pins [lsort -real -index 0 $arrival($corner,$clock,sram)]
            puts [format "%-2s %-7s sram offset from the flop mean %.1f to %.1f ps over %d clock pins" \
                $corner $clock [expr {[lindex $pins 0 0] - $mean}] [expr {[lindex $pins end 0] - $mean}] [llength $pins]]
        }
    }
}

set sram_pins 0
foreach corner [lrange $skew_corners 0 0] {
    foreach clock $domains {
        if {[info exists arrival($corner,$clock,sram)]} {
            incr sram_pins [llength $arrival($corner,$clock,sram)]
        }
    }
}
if {$sram_pins != $srams} {
    puts "FAIL $sram_pins SRAM clock pins clocked, $srams SRAMs placed"
    incr failures
}

if {$failures} {
    puts "clock skew: $failures results failed"
    exit 1
}
puts "clock skew: every corner and domain within $skew_limit ps"
