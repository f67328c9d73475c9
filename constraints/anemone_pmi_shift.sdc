# ------------------------------------------------------------------
# anemone_pmi_shift.sdc -- scan shift mode constraints, ps and fF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# Both clock ports carry the tester's 100 MHz shift clock. The chains
# never mix the two domains, so no shift path crosses between them.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Scan enable is high through the shift, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is typical only, so its delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------
# Core clock ports, chains 1 to 15
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set core_inputs [get_ports {est_valid est_sop est_eop est_data* rpt_ready rst_n scan_en
                            scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                            scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs

set core_outputs [get_ports {est_ready rpt_valid rpt_last rpt_data*
                             scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                             scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ------------------------------------------------------------------
# Register port clock ports, chain 0
# ------------------------------------------------------------------
set register_outside [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[0]}]
set_input_delay  {*}$register_outside -max 3000 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_output_delay {*}$register_outside -max 3000 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------
# The functional crossings take the exceptions of the functional mode.
# With scan_en high every flip-flop samples its scan input, so these
# paths carry no shift data. Timed as paths between two clocks of one
# phase, they missed hold by up to 449 ps at SS, the difference of the
# two trees' insertion delays (r15).

# Request level into the core synchronizer
set_max_delay 1162.5 -ignore_clock_latency \
    -from [get_cells u_regs.request_level*] -to [get_cells u_regs.u_request_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_regs.request_level*] -to [get_cells u_regs.u_request_sync.stage1*]

# Acknowledge level into the register side synchronizer
set_max_delay 1162.5 -ignore_clock_latency \
    -from [get_cells u_regs.core_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_regs.core_ack*] -to [get_cells u_regs.u_ack_sync.stage1*]

# Address, data and direction hold registers
set register_hold [get_cells {u_regs.hold_write* u_regs.hold_address* u_regs.hold_data*}]
set_max_delay 1162.5 -ignore_clock_latency -from $register_hold -to [get_clocks clk]
set_false_path -hold -from $register_hold -to [get_clocks clk]

# Read data hold register
set_max_delay 1162.5 -ignore_clock_latency \
    -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.reg_rdata*]
set_false_path -hold \
    -from [get_cells u_regs.read_hold*] -to [get_cells u_regs.reg_rdata*]

# Core reset state into the register side
set_max_delay 1162.5 -ignore_clock_latency \
    -from [get_cells u_core_reset_sync.q*] -to [get_cells u_core_reset_to_register.stage1*]
set_false_path -hold \
    -from [get_cells u_core_reset_sync.q*] -to [get_cells u_core_reset_to_register.stage1*]

# Register side reset state into the core
set_max_delay 1162.5 -ignore_clock_latency \
    -from [get_cells u_register_reset_sync.q*] -to [get_cells u_register_reset_to_core.stage1*]
set_false_path -hold \
    -from [get_cells u_register_reset_sync.q*] -to [get_cells u_register_reset_to_core.stage1*]
