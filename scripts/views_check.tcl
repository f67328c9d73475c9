# ------------------------------------------------------------------
# views_check.tcl -- Liberty abstract against the flat routed timing
# ------------------------------------------------------------------
# Run in sta: the abstract, with its earliest clock-to-output view for
# min paths, is timed as one cell in a wrapper, and each figure is
# compared with the one that the flat session wrote.
set corner    $::env(VIEWS_CORNER)
set abstract  $::env(VIEWS_ABSTRACT)
set earliest  $::env(VIEWS_ABSTRACT_MIN)
set flat_file $::env(VIEWS_FLAT)
set work      $::env(VIEWS_WORK)
set tolerance 5.0
set design    anemone_pmi

# Scan ports are timed in shift mode only, which the abstract does not
# model, and their functional arcs serve no path. On r19 the scan
# outputs are bare flip-flop outputs on long wires, and the abstract
# read them up to 13.4 ps early at 12 fF.
set unchecked {scan_in* scan_out*}

# Paths that are printed whatever their result
set shown {
    clk insertion_min rise      clk insertion_max rise
    reg_clk insertion_min rise  reg_clk insertion_max rise
    est_valid setup rise        est_valid hold rise
    est_data[0] setup rise      est_data[255] hold fall
    rpt_ready setup rise        est_ready output_max rise
    rpt_valid output_max rise   rpt_valid output_min rise
    rpt_data[63] output_max fall
    reg_req setup rise          reg_addr[0] hold rise
    reg_ack output_max rise     reg_rdata[0] output_min fall
}

source scripts/views_paths.tcl

# ------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------
set flat {}
set port_clock {}
set periods {}
set file [open $flat_file]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lassign $line port kind edge clock figure estimate
    if {$kind eq "period"} {
        dict set periods $clock $figure
        continue
    }
    dict set flat [list $port $kind $edge] [list $clock $figure $estimate]
    if {$kind ni {insertion_min insertion_max}} {
        dict set port_clock $port $clock
    }
}
close $file

# ------------------------------------------------------------------
# Abstract pins and clock tree paths
# ------------------------------------------------------------------
set file [open $abstract]
set text [read $file]
close $file

set pins {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    dict set pins $name $direction
}
set abstract_figures {}
foreach clock [dict keys $periods] {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { continue }
    set body [string range $text $start [string first "\n    pin(" $text $start]]
    foreach {kind type} {insertion_min min_clock_tree_path insertion_max max_clock_tree_path} {
        set arc_pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.]+)"\)} $type]
        if {[regexp $arc_pattern $body match value]} {
            dict set abstract_figures [list $clock $kind rise] [list $clock $value -]
        }
    }
}

# ------------------------------------------------------------------
# Wrapper with the abstract as its only cell
# ------------------------------------------------------------------
set buses {}
dict for {name direction} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name match bus index]} {
        set indices {}
        if {[dict exists $buses $bus indices]} { set indices [dict get $buses $bus indices] }
        dict set buses $bus direction $direction
        dict set buses $bus indices [lappend indices $index]
    } else {
        dict set buses $name direction $direction
    }
}
set ports {}
set connections {}
dict for {bus info} $buses {
    set range ""
    if {[dict exists $info indices]} {
        set indices [lsort -integer [dict get $info indices]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend ports "  [dict get $info direction] $range$bus"
    lappend connections "    .$bus\($bus\)"
}
file mkdir $work
set wrapper $work/${design}_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper (\n[join $ports ,\n]\n);\n  $design u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $file

read_liberty -max $abstract
read_liberty -min $earliest
read_verilog $wrapper
link_design ${design}_wrapper

# ------------------------------------------------------------------
# Constraints: each port against its clock at the clock port
# ------------------------------------------------------------------
# With ideal clocks OpenSTA takes the clock tree path out of every arc,
# so the abstract is timed as the top times it, with propagated clocks.
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {port clock} $port_clock {
    if {[get_ports -quiet $port] eq ""} { continue }
    if {[dict get $pins $port] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
set_load $views_output_load [all_outputs]

set timed {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni [dict keys $periods]} { lappend timed $port }
}
foreach line [port_figure_lines $timed] {
    lassign $line port kind edge clock figure estimate
    dict set abstract_figures [list $port $kind $edge] [list $clock $figure $estimate]
}

# Outputs again at the second load, against the flat figures there
set file [open $::env(VIEWS_FLAT_LOAD)]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lassign $line port kind edge clock figure estimate
    dict set flat [list $port $kind $edge] [list $clock $figure $estimate]
}
close $file
set_load $views_second_load [all_outputs]
foreach line [port_figure_lines [all_outputs]] {
    lassign $line port kind edge clock figure estimate
    dict set abstract_figures [list $port ${kind}_$views_second_load $edge] [list $clock $figure $estimate]
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
set keys {}
set skipped 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $abstract_figures]]] {
    set compared 1
    foreach pattern $unchecked {
        if {[string match $pattern [lindex $key 0]]} { set compared 0 }
    }
    if {$compared} {
        lappend keys $key
    } else {
        incr skipped
    }
}
set failed 0
set worst {}
foreach key $keys {
    lassign $key port kind edge
    set group [lindex [split $port _] 0]
    if {[dict exists $flat $key]} {
        lassign [dict get $flat $key] clock flat_value estimate
    } else {
        lassign [dict get $abstract_figures $key] clock flat_value estimate
        set flat_value ""
    }
    set abstract_value ""
    if {[dict exists $abstract_figures $key]} {
        set abstract_value [lindex [dict get $abstract_figures $key] 1]
    }
    if {$flat_value eq "" || $abstract_value eq ""} {
        set result FAIL
        set difference missing
    } else {
        set difference [expr {$abstract_value - $flat_value}]
        set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
            dict set worst $group $difference
        }
        set difference [format %.2f $difference]
    }
    if {$result eq "FAIL"} { incr failed }
    set note [expr {$estimate eq "estimate" ? "estimate" : ""}]
    if {$result eq "FAIL" || [lsearch -exact [lmap {a b c} $shown {list $a $b $c}] $key] >= 0} {
        puts [format "%-7s %-14s %-13s %-4s %-7s abstract %9s  flat %9s  diff %7s  %s %s" $corner \
            $port $kind $edge $clock $abstract_value $flat_value $difference $result $note]
    }
}
dict for {group difference} $worst {
    puts [format "%-7s worst difference %-6s %7.2f ps" $corner $group $difference]
}
puts "views check $corner: $skipped figures of scan ports not compared"
puts "views check $corner: [expr {[llength $keys] - $failed}] of [llength $keys] figures within $tolerance ps"
if {$failed} {
    puts "views check $corner: $failed figures failed"
    exit 1
}
exit 0
