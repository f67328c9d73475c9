# ------------------------------------------------------------------
# views_sdc.tcl -- constraints of one mode as the top reads them
# ------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $thread_count

set mode  $::env(VIEWS_MODE)
set final $::env(VIEWS_FINAL)
set views $::env(VIEWS_DIR)
array set library_tag {slow SS typical TT fast FF}
set view_corners {slow typical fast}
set view_vts     {L R SL}

# ------------------------------------------------------------------
# Libraries, layout and parasitics at every corner
# ------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$view_corners
foreach corner $view_corners {
    foreach vt $view_vts {
        foreach file [stdcell_libs $vt $library_tag($corner)] {
            read_liberty -corner $corner $file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}
read_lef $tech_lef
foreach vt $view_vts {
    read_lef [stdcell_lef $vt]
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_db $final.odb
foreach corner $view_corners {
    read_spef -corner $corner $final.spef
}

# ------------------------------------------------------------------
# Constraints, with each reference pin written out by name
# ------------------------------------------------------------------
# The mode's SDC finds the register nearest the mean clock arrival at
# every corner. write_sdc keeps that pin's name, so the top reads the
# budgets without the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/${design_name}_$mode.sdc
write_sdc -no_timestamp $views/${design_name}_$mode.sdc

# ------------------------------------------------------------------
# Clock arrival and interface slack at each corner
# ------------------------------------------------------------------
set interfaces {
    estimate_in   {est_valid est_sop est_eop est_data*}
    estimate_out  {est_ready}
    report_in     {rpt_ready}
    report_out    {rpt_valid rpt_last rpt_data*}
    register_in   {reg_req reg_we reg_addr* reg_wdata*}
    register_out  {reg_ack reg_rdata*}
    reset_in      {rst_n reg_rst_n}
    scan_in       {scan_in*}
    scan_out      {scan_out*}
}

proc worst_slack {ports direction delay corner} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $option $ports -path_delay $delay -scenes $corner -group_path_count 1]
    set worst ""
    foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set report [open $views/check/interfaces_$mode.txt w]
foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set times {}
        dict for {pin corners} $pins {
            lappend times [dict get $corners $corner]
        }
        set times [lsort -real $times]
        set low  [sta::time_sta_ui [lindex $times 0]]
        set high [sta::time_sta_ui [lindex $times end]]
        puts $report [format "%-6s %-8s %-8s mean %7.1f  earliest %7.1f  latest %7.1f  skew %6.1f ps over %d registers" \
            $mode $corner $clock [sta::time_sta_ui $mean] $low $high [expr {$high - $low}] [llength $times]]
    }
}
foreach corner $view_corners {
    foreach {interface patterns} $interfaces {
        set ports [get_ports -quiet $patterns]
        if {$ports eq ""} { continue }
        set direction [lindex [split $interface _] end]
        puts $report [format "%-6s %-8s %-13s setup %8s  hold %8s ps" $mode $corner $interface \
            [worst_slack $ports $direction max $corner] [worst_slack $ports $direction min $corner]]
    }
}
close $report
puts [exec cat $views/check/interfaces_$mode.txt]
