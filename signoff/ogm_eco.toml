include = ["signoff/ogm_eco.limits.toml", "signoff/ogm.limits.toml"]
design = "design.json"
patience = 3

# Build folders of the revision and of the base it starts from
[vars]
build = "build/ogm_eco"
base = "build/ogm"

[files]
synth = "$base/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Frozen from the base
# The ECO moves the pt_out pins to the east third of the south edge, with
# their port buffers and the cells between them and the second pass-through
# rank: inverters inside u_passthru_out and, on some bits, repeaters that the
# base's repair named wire*. It may add or resize cells to repair timing.
# Fill is removed and placed again.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["pt_out*", "output*", "u_passthru_out.*", "wire*"]
reason = "the pass-through exit moves to the east third of the south edge, where the receiving neighbour now sits, and its port buffers and the cells in front of them follow it"

# Modes
# One SDC serves both modes and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/sdc/ogm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ogm.sdc"]

# SRAMs
# fakeram7_64x256 ships only an empty stub, so every macro takes the project's
# own model.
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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through ogm_reset_sync in each domain. Their overlap reaches core_clk only through the clear of u_overlap_reset_sync, whose output is sampled again by u_overlap_sync"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets deasserted for the whole of shift, since a reset would clear the chains"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester at one value for the whole of each mode"

# Ring and core handshakes
# Registers go by their instance names in the final netlist.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_request_reg", "u_ring.command_ack_reg", "u_ring.status_request_reg", "u_ring.status_ack_reg"]
reason = "four-phase request and acknowledge, each through ogm_sync in the receiving domain"

# Held command and status words
[[crossing]]
scheme = "qualified"
from = ["u_ring.command_op[*]_reg", "u_ring.command_index[*]_reg", "u_ring.command_data[*]_reg"]
reason = "held stable from capture until the acknowledge returns; core_clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_messages[*]_reg", "u_ring.hold_slow[*]_reg", "u_ring.hold_chunks[*]_reg"]
reason = "held stable while status_ack is high; ring_clk loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.tbl_valid_reg"]
reason = "level, high while the core holds a table write; through ogm_sync on ring_clk, where it only holds the node busy"

# Ports that the interface specification fixes or ignores
[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
  "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]", "cpl_data[86]", "cpl_data[87]",
  "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]",
  "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]",
  "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]",
]
reason = "the interface specification writes whole 64-byte lines, so axi_awaddr[5:0] is 0, and gives cpl_data[111:80] as reserved, 0"

[[allow]]
what = "unread_input"
names = [
  "chk_data[0]", "chk_data[1]", "chk_data[2]", "chk_data[3]", "chk_data[4]", "chk_data[5]", "chk_data[6]", "chk_data[7]",
  "chk_data[8]", "chk_data[9]", "chk_data[10]", "chk_data[11]", "chk_data[48]", "chk_data[49]", "chk_data[50]", "chk_data[51]",
  "chk_data[52]", "chk_data[53]", "chk_data[54]", "chk_data[55]", "chk_data[56]", "chk_data[57]", "chk_data[58]", "chk_data[59]",
  "chk_data[60]", "chk_data[61]", "chk_data[62]", "chk_data[63]",
]
reason = "the interface specification takes the chunk base from chk_data[47:12] and ignores bits 63:48 and 11:0"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "SDFH flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Power
# The chip's M8 rails land on the block's M7 straps. With the chip grid not yet
# fixed, a feed point is taken every 43.2 um along each M7 strap. The floorplan
# writes these points to build/ogm/reports/power_sources.toml, and they must be
# copied here again whenever the core size changes.
[power]
macro_mw.fakeram_256x128 = 1.5
mode = "func"
sources.VDD = [
  ["M7", 264.384, 23.751], ["M7", 264.384, 66.951], ["M7", 264.384, 110.151], ["M7", 264.384, 153.351],
  ["M7", 253.584, 23.751], ["M7", 253.584, 66.951], ["M7", 253.584, 110.151], ["M7", 253.584, 153.351],
  ["M7", 242.784, 23.751], ["M7", 242.784, 66.951], ["M7", 242.784, 110.151], ["M7", 242.784, 153.351],
  ["M7", 231.984, 23.751], ["M7", 231.984, 66.951], ["M7", 231.984, 110.151], ["M7", 231.984, 153.351],
  ["M7", 221.184, 23.751], ["M7", 221.184, 66.951], ["M7", 221.184, 110.151], ["M7", 221.184, 153.351],
  ["M7", 210.384, 23.751], ["M7", 210.384, 66.951], ["M7", 210.384, 110.151], ["M7", 210.384, 153.351],
  ["M7", 199.584, 23.751], ["M7", 199.584, 66.951], ["M7", 199.584, 110.151], ["M7", 199.584, 153.351],
  ["M7", 188.784, 23.751], ["M7", 188.784, 66.951], ["M7", 188.784, 110.151], ["M7", 188.784, 153.351],
  ["M7", 177.984, 23.751], ["M7", 177.984, 66.951], ["M7", 177.984, 110.151], ["M7", 177.984, 153.351],
  ["M7", 167.184, 23.751], ["M7", 167.184, 66.951], ["M7", 167.184, 110.151], ["M7", 167.184, 153.351],
  ["M7", 156.384, 23.751], ["M7", 156.384, 66.951], ["M7", 156.384, 110.151], ["M7", 156.384, 153.351],
  ["M7", 145.584, 23.751], ["M7", 145.584, 66.951], ["M7", 145.584, 110.151], ["M7", 145.584, 153.351],
  ["M7", 134.784, 23.751], ["M7", 134.784, 66.951], ["M7", 134.784, 110.151], ["M7", 134.784, 153.351],
  ["M7", 123.984, 23.751], ["M7", 123.984, 66.951], ["M7", 123.984, 110.151], ["M7", 123.984, 153.351],
  ["M7", 113.184, 23.751], ["M7", 113.184, 66.951], ["M7", 113.184, 110.151], ["M7", 113.184, 153.351],
  ["M7", 102.384, 23.751], ["M7", 102.384, 66.951], ["M7", 102.384, 110.151], ["M7", 102.384, 153.351],
  ["M7", 91.584, 23.751], ["M7", 91.584, 66.951], ["M7", 91.584, 110.151], ["M7", 91.584, 153.351],
  ["M7", 80.784, 23.751], ["M7", 80.784, 66.951], ["M7", 80.784, 110.151], ["M7", 80.784, 153.351],
  ["M7", 69.984, 23.751], ["M7", 69.984, 66.951], ["M7", 69.984, 110.151], ["M7", 69.984, 153.351],
  ["M7", 59.184, 23.751], ["M7", 59.184, 66.951], ["M7", 59.184, 110.151], ["M7", 59.184, 153.351],
  ["M7", 48.384, 23.751], ["M7", 48.384, 66.951], ["M7", 48.384, 110.151], ["M7", 48.384, 153.351],
  ["M7", 37.584, 23.751], ["M7", 37.584, 66.951], ["M7", 37.584, 110.151], ["M7", 37.584, 153.351],
  ["M7", 26.784, 23.751], ["M7", 26.784, 66.951], ["M7", 26.784, 110.151], ["M7", 26.784, 153.351],
  ["M7", 15.984, 23.751], ["M7", 15.984, 66.951], ["M7", 15.984, 110.151], ["M7", 15.984, 153.351],
  ["M7", 5.184, 23.751], ["M7", 5.184, 66.951], ["M7", 5.184, 110.151], ["M7", 5.184, 153.351],
]
sources.VSS = [
  ["M7", 274.160, 23.751], ["M7", 274.160, 66.951], ["M7", 274.160, 110.151], ["M7", 274.160, 153.351],
  ["M7", 263.360, 23.751], ["M7", 263.360, 66.951], ["M7", 263.360, 110.151], ["M7", 263.360, 153.351],
  ["M7", 252.560, 23.751], ["M7", 252.560, 66.951], ["M7", 252.560, 110.151], ["M7", 252.560, 153.351],
  ["M7", 241.760, 23.751], ["M7", 241.760, 66.951], ["M7", 241.760, 110.151], ["M7", 241.760, 153.351],
  ["M7", 230.960, 23.751], ["M7", 230.960, 66.951], ["M7", 230.960, 110.151], ["M7", 230.960, 153.351],
  ["M7", 220.160, 23.751], ["M7", 220.160, 66.951], ["M7", 220.160, 110.151], ["M7", 220.160, 153.351],
  ["M7", 209.360, 23.751], ["M7", 209.360, 66.951], ["M7", 209.360, 110.151], ["M7", 209.360, 153.351],
  ["M7", 198.560, 23.751], ["M7", 198.560, 66.951], ["M7", 198.560, 110.151], ["M7", 198.560, 153.351],
  ["M7", 187.760, 23.751], ["M7", 187.760, 66.951], ["M7", 187.760, 110.151], ["M7", 187.760, 153.351],
  ["M7", 176.960, 23.751], ["M7", 176.960, 66.951], ["M7", 176.960, 110.151], ["M7", 176.960, 153.351],
  ["M7", 166.160, 23.751], ["M7", 166.160, 66.951], ["M7", 166.160, 110.151], ["M7", 166.160, 153.351],
  ["M7", 155.360, 23.751], ["M7", 155.360, 66.951], ["M7", 155.360, 110.151], ["M7", 155.360, 153.351],
  ["M7", 144.560, 23.751], ["M7", 144.560, 66.951], ["M7", 144.560, 110.151], ["M7", 144.560, 153.351],
  ["M7", 133.760, 23.751], ["M7", 133.760, 66.951], ["M7", 133.760, 110.151], ["M7", 133.760, 153.351],
  ["M7", 122.960, 23.751], ["M7", 122.960, 66.951], ["M7", 122.960, 110.151], ["M7", 122.960, 153.351],
  ["M7", 112.160, 23.751], ["M7", 112.160, 66.951], ["M7", 112.160, 110.151], ["M7", 112.160, 153.351],
  ["M7", 101.360, 23.751], ["M7", 101.360, 66.951], ["M7", 101.360, 110.151], ["M7", 101.360, 153.351],
  ["M7", 90.560, 23.751], ["M7", 90.560, 66.951], ["M7", 90.560, 110.151], ["M7", 90.560, 153.351],
  ["M7", 79.760, 23.751], ["M7", 79.760, 66.951], ["M7", 79.760, 110.151], ["M7", 79.760, 153.351],
  ["M7", 68.960, 23.751], ["M7", 68.960, 66.951], ["M7", 68.960, 110.151], ["M7", 68.960, 153.351],
  ["M7", 58.160, 23.751], ["M7", 58.160, 66.951], ["M7", 58.160, 110.151], ["M7", 58.160, 153.351],
  ["M7", 47.360, 23.751], ["M7", 47.360, 66.951], ["M7", 47.360, 110.151], ["M7", 47.360, 153.351],
  ["M7", 36.560, 23.751], ["M7", 36.560, 66.951], ["M7", 36.560, 110.151], ["M7", 36.560, 153.351],
  ["M7", 25.760, 23.751], ["M7", 25.760, 66.951], ["M7", 25.760, 110.151], ["M7", 25.760, 153.351],
  ["M7", 14.960, 23.751], ["M7", 14.960, 66.951], ["M7", 14.960, 110.151], ["M7", 14.960, 153.351],
  ["M7", 4.160, 23.751], ["M7", 4.160, 66.951], ["M7", 4.160, 110.151], ["M7", 4.160, 153.351],
]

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
