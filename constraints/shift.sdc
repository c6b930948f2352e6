# ============================================================================
# shift.sdc
# Scan shift mode constraints of tau
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files. Both clocks shift at
# 10 ns, and the port budgets and bounds of the functional mode are kept.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The crossings and reset inputs keep the functional core period, which the
# 1.6 GHz grade sets to 625 ps by CLK_PERIOD_PS.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set core_period $::env(CLK_PERIOD_PS)
} else {
    set core_period 680
}
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port clock
# ----------------------------------------------------------------------------

create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 20 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# scan_en is held high so that every flop shifts its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_tvalid res_tlast res_tdata[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Core interfaces, against the mean clk arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# History and candidate streams
set stream_inputs  [get_ports {hist_tvalid hist_tlast hist_tdata[*] cand_tvalid cand_tlast cand_tdata[*]}]
set stream_outputs [get_ports {hist_tready cand_tready}]
set_input_delay  {*}$core_clock -max 270 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 270 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# Descriptor
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core_clock -max 300 $desc_inputs
set_input_delay  {*}$core_clock -min 0   $desc_inputs
set_output_delay {*}$core_clock -max 300 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0   [get_ports desc_ready]

# Result stream
set result_outputs [get_ports {res_tvalid res_tlast res_tdata[*]}]
set_input_delay  {*}$core_clock -max 340 [get_ports res_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports res_tready]
set_output_delay {*}$core_clock -max 340 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Register port, against the mean clk_csr arrival
# ----------------------------------------------------------------------------

set csr_clock [at_mean_arrival clk_csr]
set csr_inputs  [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$csr_clock -max 1000 $csr_inputs
set_input_delay  {*}$csr_clock -min 0    $csr_inputs
set_output_delay {*}$csr_clock -max 1000 $csr_outputs
set_output_delay {*}$csr_clock -min 0    $csr_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 run on clk and chain 15 on clk_csr, with a quarter of the
# shift period each way.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 2500 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 2500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$csr_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay  {*}$csr_clock -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$csr_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$csr_clock -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and rst_csr_n are asynchronous and each meets two-flop synchronizers
# in its clocks, so only the wire to the first stage is bounded, to one core
# period, and hold is not checked.
set reset_inputs [get_ports {rst_n rst_csr_n}]
set_input_delay 0 -clock clk $reset_inputs
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and clk_csr are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers, and address, data and read data cross held stable
# until the synchronized level changes. Each crossing is bounded to one core
# period so that held data settles before it is sampled, and hold is not
# checked across.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
