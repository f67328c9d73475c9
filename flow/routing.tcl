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
