# ------------------------------------------------------------------
# views_paths.tcl -- port path figures, flat or abstract
# ------------------------------------------------------------------
# Every figure counts from the clock edge at the block's clock port,
# with no uncertainty, so that the flat layout and its Liberty abstract
# give the same number for the same path:
#   setup            latest port-to-register delay + setup - capture latency
#   hold             capture latency + hold - earliest port-to-register delay
#   output_max, _min clock port to output, latest and earliest

proc path_figure {path_end kind} {
    set start [get_property [lindex [get_property $path_end points] 0] arrival]
    set end   [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set edge  [sta::time_sta_ui [[$path_end target_clk_edge] time]]
    switch $kind {
        setup {
            set period [get_property [$path_end target_clk] period]
            return [expr {($end - $start) - ($required - $edge - $period)}]
        }
        hold {
            return [expr {($required - $edge) - ($end - $start)}]
        }
        default {
            return $end
        }
    }
}

# A path that counts: one that ends on a check or an output delay of a
# clock
proc clocked_end {path_end} {
    if {[$path_end is_unconstrained]} { return 0 }
    if {[llength [get_property $path_end points]] == 0} { return 0 }
    return [expr {[$path_end target_clk] ni {"" NULL}}]
}

# A path that passes a macro rests on the SRAMs' typical-only Liberty
proc path_estimate {path_end} {
    foreach point [get_property $path_end points] {
        set cell [[[get_property $point pin] instance] cell]
        if {[string match fakeram* [$cell name]]} {
            return estimate
        }
    }
    return -
}

proc path_clock {path_end} {
    return [get_property [$path_end target_clk] name]
}

# One line a port, kind and edge: port kind edge clock figure estimate.
# Inputs are searched together, because a search from one port still
# visits every endpoint of the block. Each endpoint keeps its worst
# paths from distinct ports, and each port its worst figure. A path end
# is freed by the next search, so only its figures are kept.
proc port_figure_lines {ports} {
    set inputs  {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }

    set worst {}
    foreach {kind delay} {setup max hold min} {
        foreach edge {rise fall} {
            if {$inputs eq ""} { continue }
            set ends [find_timing_paths -${edge}_from $inputs -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 16 -unique_paths_to_endpoint]
            foreach path_end $ends {
                if {![clocked_end $path_end]} { continue }
                set start [get_property [lindex [get_property $path_end points] 0] pin]
                set key [list [get_full_name $start] $kind $edge]
                set figure [path_figure $path_end $kind]
                if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $figure [path_clock $path_end] [path_estimate $path_end]]
                }
            }
        }
    }
    foreach port $outputs {
        foreach {kind delay} {output_max max output_min min} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
                if {[llength $ends] == 0} { continue }
                set path_end [lindex $ends 0]
                if {![clocked_end $path_end]} { continue }
                dict set worst [list [get_full_name $port] $kind $edge] \
                    [list [path_figure $path_end $kind] [path_clock $path_end] [path_estimate $path_end]]
            }
        }
    }

    set lines {}
    dict for {key value} $worst {
        lassign $key name kind edge
        lassign $value figure clock estimate
        lappend lines [format "%-16s %-13s %-4s %-8s %9.2f %s" $name $kind $edge $clock $figure $estimate]
    }
    return [lsort $lines]
}

# Output load of both timings, as the functional constraints set it
set views_output_load 4.0

# Clock insertion of each clock: the earliest early and the latest late
# rising edge at the clock pins of its registers and macros. Early and
# late arrivals differed by up to 12 ps on r19 without derates, so each
# bound takes its own.
proc flat_insertion_lines {} {
    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins [get_pins [$inst getName]/$::sram_clock_pin]
        }
    }
    set lines {}
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        lappend lines [format "%-16s %-13s %-4s %-8s %9.2f %s" $name period - $name [get_property $clock period] -]
        set earliest {}
        set latest {}
        foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
            if {$name in [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
                lappend earliest [get_property $pin arrival_min_rise]
                lappend latest [get_property $pin arrival_max_rise]
            }
        }
        lappend lines [format "%-16s %-13s %-4s %-8s %9.2f %s" $name insertion_min rise $name \
            [tcl::mathfunc::min {*}$earliest] -]
        lappend lines [format "%-16s %-13s %-4s %-8s %9.2f %s" $name insertion_max rise $name \
            [tcl::mathfunc::max {*}$latest] -]
    }
    return $lines
}

proc write_port_figures {file corner} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $clock_ports} { continue }
        lappend ports $port
    }
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out "# port kind edge clock figure_ps estimate, $corner"
    puts $out "# output load $::views_output_load fF"
    puts $out [join [flat_insertion_lines] \n]
    puts $out [join [port_figure_lines $ports] \n]
    close $out
}

# Output figures at a second load, which the calibration of the output
# arcs does not use. A load set after the parasitics is timed wrongly
# until they are read again.
set views_second_load 12.0

proc write_load_figures {file spef load} {
    set_load $load [all_outputs]
    read_spef $spef
    set out [open $file w]
    puts $out "# port kind edge clock figure_ps estimate, output load $load fF"
    foreach line [port_figure_lines [all_outputs]] {
        lassign $line port kind edge clock figure estimate
        puts $out [format "%-16s %-13s %-4s %-8s %9.2f %s" $port ${kind}_$load $edge $clock $figure $estimate]
    }
    close $out
}
