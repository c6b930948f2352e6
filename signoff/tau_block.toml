# ============================================================================
# tau_block.toml
# Sign-off settings shared by every configuration of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan ports carry no functional data, so in the functional mode the
# chip side takes only 100 ps of each period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# In shift the tester takes a quarter of the 10 ns period on each side of
# the chains, and the functional ports keep their functional budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "hist_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "cand_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
          "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63 to 51 are reserved and ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_csr_n"]
reason = "asynchronous reset pins, each synchronized by two flops in every clock that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_bridge.req_q", "u_control.u_bridge.ack_q", "u_control.u_bridge.csr_settle_q[1]"]
reason = "request, acknowledge and live levels of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_bridge.hold_write_q", "u_control.u_bridge.hold_address_q", "u_control.u_bridge.hold_data_q"]
reason = "held stable while the request level is high, and captured once at the synchronized request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_bridge.rdata_q"]
reason = "held stable while the acknowledge level is high, and captured when the synchronized acknowledge arrives"
