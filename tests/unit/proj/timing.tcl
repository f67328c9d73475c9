# ------------------------------------------------------------------
# timing.tcl -- slow-corner timing of one mapped unit netlist
# ------------------------------------------------------------------
# Environment: NETLIST, TOP, OUT, REPORT (path count, default 20),
# PLACE (1 to place the unit before timing, default 1), THREADS (default 4)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set out_dir      $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach master {fakeram7_128x64 fakeram_256x64} {
  read_lef $lef_dir/$master.lef
}

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# SRAM Liberty after the cells, because the cells set the time unit (ps)
foreach master {fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$master.lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# ------------------------------------------------------------------
# Constraints of the block's core clock, ports unconstrained
# ------------------------------------------------------------------
create_clock -name clk -period 1162.5 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay  1.05

set count 20
if {[info exists ::env(REPORT)]} {
  set count $::env(REPORT)
}

# Worst slack and failing count of each register group, indices removed
proc report_groups {file} {
  set worst [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      continue
    }
    set key [regsub -all {\[[0-9]+\]} [regsub {\$_.*} [get_full_name $pin] ""] {[]}]
    lassign [expr {[dict exists $worst $key] ? [dict get $worst $key] : {1e9 0 0}}] least failing total
    dict set worst $key [list [expr {min($least, $slack)}] [expr {$failing + ($slack < 0)}] [incr total]]
  }
  set rows {}
  dict for {key value} $worst {
    lappend rows [list {*}$value $key]
  }
  set channel [open $file w]
  puts $channel [format "%9s %7s %7s  %s" slack failing flops group]
  foreach row [lsort -real -index 0 $rows] {
    puts $channel [format "%9.1f %7d %7d  %s" {*}$row]
  }
  close $channel
}

set place 1
if {[info exists ::env(PLACE)]} {
  set place $::env(PLACE)
}

# Logic alone, the netlist as synthesis left it
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/paths_logic.txt
report_checks -path_delay max -group_path_count $count -format end > $out_dir/endpoints_logic.txt
report_groups $out_dir/groups_logic.txt
puts "logic wns [format %.1f [sta::worst_slack -max]]"

if {!$place} {
  exit
}

# ------------------------------------------------------------------
# Placement in a region the size of the projection's
# ------------------------------------------------------------------
# The unit spreads over about 160 um by 133 um of the block's core at
# the block's placement density, so wires between elements and lanes
# get their real length. The placer and repair follow the flow.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
# Scan flip-flops replace the mapped ones as in the flow's scan stage,
# each with its enable on scan_en and its scan input on its own output
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[1-3]_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set name [$inst getName]
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_net
  [$scan findITerm SI] connect [dict get $nets QN]
  set cell_area [expr {$cell_area + ([[$scan getMaster] getWidth] * [[$scan getMaster] getHeight] - $area) / 1.0e6}]
}

set utilization [expr {min(0.60, $cell_area / (160.0 * 133.0))}]
initialize_floorplan -site asap7sc7p5t -utilization [expr {100.0 * $utilization}] \
  -aspect_ratio [expr {133.0 / 160.0}] -core_space 1.08
source $platform_dir/openRoad/make_tracks.tcl

# Ports on the sides where their neighbours lie in the block: beam
# powers west to the accumulators, lanes east to the capture, and the
# operands and strobes from the north
set west  {}
set east  {}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match power_* $name]} {
    lappend west $name
  } elseif {[string match lane_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5

source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}]

global_placement -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]
puts [format "placed core %.1f x %.1f um, cell area %.0f um2" [expr {[$core dx] / 1000.0}] \
        [expr {[$core dy] / 1000.0}] $cell_area]

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/paths_placed.txt
report_checks -path_delay max -group_path_count $count -format end > $out_dir/endpoints_placed.txt
report_groups $out_dir/groups_placed.txt
write_db $out_dir/placed.odb
puts "placed wns [format %.1f [sta::worst_slack -max]]"
puts "placed tns [format %.1f [sta::total_negative_slack -max]]"
