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

# Markers in the router's DRC report, one per violation entry
proc drc_markers {report} {
    if {![file exists $report]} {
        return 0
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
