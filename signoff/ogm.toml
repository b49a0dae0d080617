include = "signoff/ogm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ogm/1_synth.v"
odb = "build/ogm/6_final.odb"
gds = "build/ogm/6_final.gds"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/sdc/ogm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ogm.sdc"]

# SRAMs
# fakeram7_64x256 ships only an empty stub, and the other models are the
# project's own for the same reason of matching the LEF pins.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through ogm_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets in step with its clocks"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester at one value for the whole of each mode"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_request", "u_ring.command_ack", "u_ring.status_request", "u_ring.status_ack"]
reason = "four-phase request and acknowledge, each through ogm_sync in the receiving domain"

# Held command and status words
[[crossing]]
scheme = "qualified"
from = ["u_ring.command_op", "u_ring.command_index", "u_ring.command_data"]
reason = "held stable from capture until the acknowledge returns; core_clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_messages", "u_ring.hold_slow", "u_ring.hold_chunks"]
reason = "held stable while status_ack is high; ring_clk loads them only on the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Power
# The chip's M8 rails land on the block's M7 straps. With the chip grid not yet
# fixed, a feed point is taken every 21.6 um along each M7 strap
# (build/ogm/reports/power_sources.toml, written by the floorplan).
[power]
mode = "func"

# Ports beyond the specification's table
# Every input is driven by a BUFx2_ASAP7_75t_R and every output drives 4 fF. In
# shift the tester takes 40% of its 10 ns period at each port, and in func the
# scan ports take 40% of their chain's clock period.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
