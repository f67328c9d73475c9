# ------------------------------------------------------------------
# timing.tcl -- slow-corner timing of one mapped unit netlist
# ------------------------------------------------------------------
# Environment: NETLIST, TOP, REPORT (path count, default 20)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach master {fakeram7_128x64 fakeram_256x64} {
  read_lef $lef_dir/$master.lef
}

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

# Ideal clock, ports unconstrained: register-to-register paths only
create_clock -name clk -period 1162.5 [get_ports clk]

# Fanout repair as in the flow, without placement or wires
set_max_fanout 16 [current_design]
repair_design

set count 20
if {[info exists ::env(REPORT)]} {
  set count $::env(REPORT)
}
report_checks -path_delay max -group_path_count $count -format end
report_checks -path_delay max -group_path_count 3 -digits 1
report_wns
report_tns
