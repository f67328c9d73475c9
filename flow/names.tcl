# ------------------------------------------------------------------
# names.tcl -- port and net names for the hand-off netlists
# ------------------------------------------------------------------
source flow/settings.tcl
source flow/parasitics.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count
set stage names
file mkdir $build_dir/$stage
read_db $build_dir/eco_vt/$design_name.odb
set block [ord::get_db_block]

# Synthesis splits the ports into escaped bit names, which a netlist
# written from the database keeps as scalar ports. Plain bit names
# make them buses again, as in the RTL.
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\\\[(\d+)\\\]$} $name -> base index]} {
        set net [$bterm getNet]
        if {[$net getName] eq $name} {
            $net rename "$base\[$index\]"
        }
        $bterm rename "$base\[$index\]"
        incr ports
    }
}

# Clock nets that share their buffer's name (parasitics.tcl)
set nets [unique_net_names]

write_db $build_dir/$stage/$design_name.odb
set report [open $build_dir/$stage/report.txt w]
puts $report [format "%-28s %d" bus_port_bits $ports]
puts $report [format "%-28s %d" nets_renamed $nets]
close $report
puts "names: $ports port bits, $nets nets renamed"
