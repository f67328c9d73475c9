# ------------------------------------------------------------------
# scan_check.tcl -- scan chain rules on a chain list
# ------------------------------------------------------------------

# Chain 0 takes the register port domain, the others the core domain
set scan_chain_count 16

proc chain_domain {chain} {
    return [expr {$chain == 0 ? "reg_clk" : "clk"}]
}

proc scan_result {rule passed detail} {
    puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $rule $detail]
    if {!$passed} { incr ::scan_failures }
}

proc first_items {items} {
    set shown [join [lrange $items 0 4] {, }]
    if {[llength $items] > 5} { append shown ", ..." }
    return $shown
}

# Reads the flop list (instance, domain, first stage) and the chain
# list (chain, position, instance, parity), prints one line a rule and
# returns the number of rules that failed.
proc scan_check {chains_file flops_file} {
    set ::scan_failures 0

    # Flop list
    set domain [dict create]
    set first_stage [dict create]
    set input [open $flops_file]
    foreach line [split [read $input] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
        lassign $line name flop_domain first
        dict set domain $name $flop_domain
        dict set first_stage $name $first
    }
    close $input

    # Chain list
    set chains [dict create]
    set format_errors {}
    set input [open $chains_file]
    foreach line [split [read $input] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
        if {[llength $line] != 4} {
            lappend format_errors "line '$line'"
            continue
        }
        lassign $line chain position name parity
        if {![string is integer -strict $chain] || ![string is integer -strict $position] || $parity ni {0 1}} {
            lappend format_errors "line '$line'"
            continue
        }
        dict lappend chains $chain [list $position $name $parity]
    }
    close $input

    # Positions count up from 0, and each flop inverts once, so the
    # flop at position p carries the scan input inverted p + 1 times
    foreach chain [dict keys $chains] {
        set expected 0
        foreach row [lsort -integer -index 0 [dict get $chains $chain]] {
            lassign $row position name parity
            if {$position != $expected} {
                lappend format_errors "chain $chain has no position $expected"
                break
            }
            if {$parity != ($position + 1) % 2} {
                lappend format_errors "chain $chain position $position has parity $parity"
            }
            incr expected
        }
    }
    scan_result list_format [expr {[llength $format_errors] == 0}] \
        [expr {[llength $format_errors] ? [first_items $format_errors] : "[dict size $chains] chains, positions and parities in order"}]

    set numbers [lsort -integer [dict keys $chains]]
    set wanted {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} { lappend wanted $chain }
    scan_result chain_count [expr {$numbers eq $wanted}] \
        "chains [join $numbers { }], expected 0 to [expr {$::scan_chain_count - 1}]"

    # Every flop exactly once
    set seen [dict create]
    set unknown {}
    set twice {}
    dict for {chain rows} $chains {
        foreach row $rows {
            set name [lindex $row 1]
            if {![dict exists $domain $name]} { lappend unknown $name }
            if {[dict exists $seen $name]} { lappend twice $name }
            dict set seen $name $chain
        }
    }
    set missing {}
    foreach name [dict keys $domain] {
        if {![dict exists $seen $name]} { lappend missing $name }
    }
    scan_result every_flop [expr {[llength $missing] == 0}] \
        [expr {[llength $missing] ? "[llength $missing] flops in no chain: [first_items $missing]" : "[dict size $domain] flops in chains"}]
    scan_result flop_once [expr {[llength $twice] == 0 && [llength $unknown] == 0}] \
        [expr {[llength $twice] || [llength $unknown] ?
               "twice: [first_items $twice]; not a scan flop: [first_items $unknown]" : "no flop twice, no unknown name"}]

    # One domain a chain, the right one
    set mixed {}
    set wrong {}
    dict for {chain rows} $chains {
        set domains {}
        foreach row $rows {
            set name [lindex $row 1]
            if {[dict exists $domain $name]} { lappend domains [dict get $domain $name] }
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] > 1} {
            lappend mixed "chain $chain ([join $domains { and }])"
        } elseif {[llength $domains] == 1 && $domains ne [chain_domain $chain]} {
            lappend wrong "chain $chain ($domains)"
        }
    }
    scan_result one_domain [expr {[llength $mixed] == 0}] \
        [expr {[llength $mixed] ? "mixed: [join $mixed {, }]" : "no chain mixes domains"}]
    scan_result chain_domain [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "wrong domain: [join $wrong {, }]" : "chain 0 reg_clk, chains 1 to [expr {$::scan_chain_count - 1}] clk"}]

    # A synchronizer's first stage may go metastable, so it never
    # drives a scan output
    set bad_tails {}
    dict for {chain rows} $chains {
        set last [lindex [lsort -integer -index 0 $rows] end 1]
        if {[dict exists $first_stage $last] && [dict get $first_stage $last]} {
            lappend bad_tails "chain $chain ends on $last"
        }
    }
    scan_result chain_end [expr {[llength $bad_tails] == 0}] \
        [expr {[llength $bad_tails] ? [join $bad_tails {, }] : "no chain ends on a synchronizer's first stage"}]

    # Core chains within one flop of each other
    set lengths {}
    dict for {chain rows} $chains {
        if {[chain_domain $chain] eq "clk"} { lappend lengths [llength $rows] }
    }
    set lengths [lsort -integer $lengths]
    set spread [expr {[llength $lengths] ? [lindex $lengths end] - [lindex $lengths 0] : 0}]
    scan_result balance [expr {$spread <= 1}] \
        [expr {[llength $lengths] ? "clk chains [lindex $lengths 0] to [lindex $lengths end] flops" : "no clk chain"}]

    puts "scan check: $::scan_failures rules failed"
    return $::scan_failures
}

# Run alone: tclsh scripts/scan_check.tcl CHAINS FLOPS
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[llength $argv] != 2} {
        puts stderr "usage: scan_check.tcl CHAINS FLOPS"
        exit 2
    }
    exit [expr {[scan_check {*}$argv] ? 1 : 0}]
}
