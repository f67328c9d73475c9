# ------------------------------------------------------------------
# routing.tcl -- router summaries read back from the logs
# ------------------------------------------------------------------

# Total overflow from the last congestion table of global_route
proc global_route_overflow {log} {
    set overflow ""
    foreach line [split $log "\n"] {
        if {[regexp {^\s*Total\s+.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        error "no congestion table in the global route log"
    }
    return $overflow
}

proc global_route_wire_length {log} {
    set length unknown
    foreach line [split $log "\n"] {
        regexp {GRT-0018\]\s+Total wirelength:\s+([0-9.]+)} $line -> length
    }
    return $length
}

# The router's own count after its last iteration, from its log. Its
# DRC report holds at most 10,000 markers of each type (66,004 markers
# where the router counted 239,534 in r19).
proc router_violations {log} {
    set count ""
    foreach line [split $log "\n"] {
        regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count
    }
    if {$count eq ""} {
        error "no violation count in the detailed router's log"
    }
    return $count
}

proc router_iterations {log} {
    return [regexp -all {DRT-0195\]\s+Start} $log]
}

# The router's last peak figure. Under jemalloc it counts memory that
# has gone back to the allocator, so the resident peak that make
# measures is the one to compare with the machine.
proc router_peak {log} {
    set peak unknown
    foreach line [split $log "\n"] {
        if {[regexp {DRT-0267\].*peak = ([0-9.]+) \(MB\)} $line -> megabytes]} {
            set peak [format "%.1f GB" [expr {$megabytes / 1024.0}]]
        }
    }
    return $peak
}

# Markers in the router's DRC report, one per violation entry
proc drc_markers {report} {
    # A missing report is no count of zero
    if {![file exists $report]} {
        error "no router violation report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}

# Router gcells, each global route gcell split into
# detail_route_gcell_split parts along each axis. The global router's
# pitch is kept on the block, because the ECO's incremental global route
# may lay its own grid again, which is then split again.
proc split_gcells {} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set step_x [expr {[lindex $lines_x 1] - [lindex $lines_x 0]}]

    set recorded [odb::dbIntProperty_find $block global_route_gcell_step]
    if {$recorded eq "NULL"} {
        odb::dbIntProperty_create $block global_route_gcell_step $step_x
        set global_step $step_x
    } else {
        set global_step [$recorded getValue]
    }
    if {$step_x == $global_step / $::detail_route_gcell_split} {
        puts "router gcells already split: [llength $lines_x] x [llength $lines_y]"
        return
    }
    if {$step_x != $global_step} {
        error "gcell pitch $step_x is neither the global router's $global_step nor its split"
    }

    $grid resetGrid
    foreach axis {X Y} lines [list $lines_x $lines_y] {
        set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
        $grid addGridPattern$axis [lindex $lines 0] [expr {$::detail_route_gcell_split * [llength $lines]}] \
            [expr {$step / $::detail_route_gcell_split}]
    }
    puts "router gcells: [llength [$grid getGridX]] x [llength [$grid getGridY]]"
}

# Detailed route to convergence, or to the trial bound of
# detail_route_end_iteration. Returns the router's log.
proc route_in_detail {report} {
    set end_iteration {}
    if {$::detail_route_end_iteration ne ""} {
        set end_iteration [list -droute_end_iter $::detail_route_end_iteration]
    }
    utl::teeStringBegin
    detailed_route {*}$end_iteration -output_drc $report -drc_report_iter_step 5 -verbose 1
    return [utl::teeStringEnd]
}
