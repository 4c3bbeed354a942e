# Modes, scan, crossings and macros, shared by the three-lane block, its revisions and the four-lane derivative.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched in layout; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch of scan chain 0, between its clk_reg flops and its clk_core flops"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer of its own clock for assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.u_sync.data_out"]
modes = ["func"]
reason = "the reg side's synchronized reset also holds the request level low, into the core's request synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the reset synchronizers pass no reset; the tester holds both pins inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
gated_by = ["u_reg_reset_sync.u_sync.data_out"]
reason = "register port request level into the core, a four-phase handshake, held low while the reg side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_q"]
reason = "register port acknowledge level back to the reg side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write_q", "u_reg_port.hold_address_q", "u_reg_port.hold_write_data_q"]
reason = "holding registers, stable from before the request rises until the acknowledge; the core copies them when it first sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold_q"]
reason = "read data holding register, stable while the acknowledge is high; the reg side copies it when it sees the synchronized acknowledge"

# MACROS
[[macro]]
name = "fakeram_256x64"

# SYNTHESIS
[[retimed]]
registers = ["u_reg_file.staging_q"]
reason = "Yosys merges the six 32-bit template staging words into three 64-bit memory words, so their flops carry other names and bit positions than the RTL's"
