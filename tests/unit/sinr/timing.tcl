# ------------------------------------------------------------------
# timing.tcl -- u_sinr mapped netlist at the slow corner, no wires
# ------------------------------------------------------------------
set netlist  $::env(SINR_NETLIST)
set out_dir  $::env(SINR_OUT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# Slow corner, LVT and RVT
foreach vt {L R} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT SS]
    }
}
read_verilog $netlist
link_design anemone_pmi_sinr

# Core clock, ideal, with the setup uncertainty
# The budget run sets the period so that the required time is the stage budget
set period 1162.5
if {[info exists ::env(SINR_PERIOD)]} {
    set period $::env(SINR_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $out_dir/worst.rpt
report_tns > $out_dir/summary.rpt
report_wns >> $out_dir/summary.rpt
report_worst_slack -max >> $out_dir/summary.rpt
exit
