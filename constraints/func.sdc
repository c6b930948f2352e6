# ============================================================================
# func.sdc
# Functional mode constraints of tau
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The 1.6 GHz grade sets CLK_PERIOD_PS to 625.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set core_period $::env(CLK_PERIOD_PS)
} else {
    set core_period 680
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port clock
# ----------------------------------------------------------------------------

create_clock -name clk_csr -period 2500 [get_ports clk_csr]
set_clock_uncertainty -setup 20 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# The layout flow sets SCAN_EN_FREE, so that its hold repair also sees the
# scan chain paths, which only the shift mode uses.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # scan_en is held low so that every flop captures its functional data and
    # every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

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

# Chains 0 to 14 run on clk and chain 15 on clk_csr. The scan ports carry no
# data in this mode, so the chip side takes only 100 ps of each period, and
# the ports keep their hold checks.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 100 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 100 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$csr_clock -max 100 [get_ports {scan_in[15]}]
set_input_delay  {*}$csr_clock -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$csr_clock -max 100 [get_ports {scan_out[15]}]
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
