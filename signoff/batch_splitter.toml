include = "signoff/batch_splitter.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/batch_splitter/synth.v"
odb = "build/batch_splitter/final.odb"
gds = "build/batch_splitter/final.gds"

[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/batch_splitter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batch_splitter_shift.sdc"]

# A second bench: the block's bench with a check that no clock gate's output is high while its clock
# is low. A gate clocked on the falling edge loads its registers half a cycle early, which no port
# shows where nothing reads them in that half cycle, as in the reuse table.
[[extra_bench]]
top = "clock_gate_edge_tb"
files = ["tb/cluster_model.sv", "tb/index_source.sv", "tb/register_port.sv", "tb/batch_splitter_tb.sv", "tb/clock_gate_edge_tb.sv"]
plusargs = ["+test=workload", "+test=random"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Register read data above the widest field
[[allow]]
what = "constant_output"
names = ["reg_rdata[7]", "reg_rdata[8]", "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "every register is at most 7 bits wide, and the interface specification has the bits above the fields read as 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a reset synchronizer in both domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives the resets directly"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.config_request", "u_config_crossing.config_ack", "u_config_crossing.status_request", "u_config_crossing.status_ack"]
reason = "request and acknowledge toggles of the two handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.config_hold", "u_config_crossing.status_hold"]
reason = "held configuration and error words, captured only when the synchronized request differs from the acknowledge"

# Supply feeds
# The block is fed from bumps over it, as in the SoC. Each rail's bumps lie on a 50 um grid, VSS 25 um
# off VDD in both directions, and each bump is a 16 um pad on the M9 straps. Every M9 strap of the rail
# that lies wholly under a pad is fed at the pad's centre and 6 um either side. These points are written
# by scripts/power_sources.py from the pad centres and the M9 straps of flow/pdn.tcl (width 1.6 um,
# spacing 1.178 um, pitch 5.556 um, first VDD strap 1.28 um from the core edge), so run it
# again after any change to those straps.
[power]
sources.VDD = [
  ["M9", 14.444, 14], ["M9", 14.444, 20], ["M9", 14.444, 26],
  ["M9", 20, 14], ["M9", 20, 20], ["M9", 20, 26],
  ["M9", 25.556, 14], ["M9", 25.556, 20], ["M9", 25.556, 26],
  ["M9", 14.444, 64], ["M9", 14.444, 70], ["M9", 14.444, 76],
  ["M9", 20, 64], ["M9", 20, 70], ["M9", 20, 76],
  ["M9", 25.556, 64], ["M9", 25.556, 70], ["M9", 25.556, 76],
  ["M9", 14.444, 114], ["M9", 14.444, 120], ["M9", 14.444, 126],
  ["M9", 20, 114], ["M9", 20, 120], ["M9", 20, 126],
  ["M9", 25.556, 114], ["M9", 25.556, 120], ["M9", 25.556, 126],
  ["M9", 64.448, 14], ["M9", 64.448, 20], ["M9", 64.448, 26],
  ["M9", 70.004, 14], ["M9", 70.004, 20], ["M9", 70.004, 26],
  ["M9", 75.56, 14], ["M9", 75.56, 20], ["M9", 75.56, 26],
  ["M9", 64.448, 64], ["M9", 64.448, 70], ["M9", 64.448, 76],
  ["M9", 70.004, 64], ["M9", 70.004, 70], ["M9", 70.004, 76],
  ["M9", 75.56, 64], ["M9", 75.56, 70], ["M9", 75.56, 76],
  ["M9", 64.448, 114], ["M9", 64.448, 120], ["M9", 64.448, 126],
  ["M9", 70.004, 114], ["M9", 70.004, 120], ["M9", 70.004, 126],
  ["M9", 75.56, 114], ["M9", 75.56, 120], ["M9", 75.56, 126],
  ["M9", 114.452, 14], ["M9", 114.452, 20], ["M9", 114.452, 26],
  ["M9", 120.008, 14], ["M9", 120.008, 20], ["M9", 120.008, 26],
  ["M9", 125.564, 14], ["M9", 125.564, 20], ["M9", 125.564, 26],
  ["M9", 114.452, 64], ["M9", 114.452, 70], ["M9", 114.452, 76],
  ["M9", 120.008, 64], ["M9", 120.008, 70], ["M9", 120.008, 76],
  ["M9", 125.564, 64], ["M9", 125.564, 70], ["M9", 125.564, 76],
  ["M9", 114.452, 114], ["M9", 114.452, 120], ["M9", 114.452, 126],
  ["M9", 120.008, 114], ["M9", 120.008, 120], ["M9", 120.008, 126],
  ["M9", 125.564, 114], ["M9", 125.564, 120], ["M9", 125.564, 126],
  ["M9", 164.456, 14], ["M9", 164.456, 20], ["M9", 164.456, 26],
  ["M9", 170.012, 14], ["M9", 170.012, 20], ["M9", 170.012, 26],
  ["M9", 175.568, 14], ["M9", 175.568, 20], ["M9", 175.568, 26],
  ["M9", 164.456, 64], ["M9", 164.456, 70], ["M9", 164.456, 76],
  ["M9", 170.012, 64], ["M9", 170.012, 70], ["M9", 170.012, 76],
  ["M9", 175.568, 64], ["M9", 175.568, 70], ["M9", 175.568, 76],
  ["M9", 164.456, 114], ["M9", 164.456, 120], ["M9", 164.456, 126],
  ["M9", 170.012, 114], ["M9", 170.012, 120], ["M9", 170.012, 126],
  ["M9", 175.568, 114], ["M9", 175.568, 120], ["M9", 175.568, 126],
]
sources.VSS = [
  ["M9", 39.446, 39], ["M9", 39.446, 45], ["M9", 39.446, 51],
  ["M9", 45.002, 39], ["M9", 45.002, 45], ["M9", 45.002, 51],
  ["M9", 50.558, 39], ["M9", 50.558, 45], ["M9", 50.558, 51],
  ["M9", 39.446, 89], ["M9", 39.446, 95], ["M9", 39.446, 101],
  ["M9", 45.002, 89], ["M9", 45.002, 95], ["M9", 45.002, 101],
  ["M9", 50.558, 89], ["M9", 50.558, 95], ["M9", 50.558, 101],
  ["M9", 39.446, 139], ["M9", 39.446, 145], ["M9", 39.446, 151],
  ["M9", 45.002, 139], ["M9", 45.002, 145], ["M9", 45.002, 151],
  ["M9", 50.558, 139], ["M9", 50.558, 145], ["M9", 50.558, 151],
  ["M9", 89.45, 39], ["M9", 89.45, 45], ["M9", 89.45, 51],
  ["M9", 95.006, 39], ["M9", 95.006, 45], ["M9", 95.006, 51],
  ["M9", 100.562, 39], ["M9", 100.562, 45], ["M9", 100.562, 51],
  ["M9", 89.45, 89], ["M9", 89.45, 95], ["M9", 89.45, 101],
  ["M9", 95.006, 89], ["M9", 95.006, 95], ["M9", 95.006, 101],
  ["M9", 100.562, 89], ["M9", 100.562, 95], ["M9", 100.562, 101],
  ["M9", 89.45, 139], ["M9", 89.45, 145], ["M9", 89.45, 151],
  ["M9", 95.006, 139], ["M9", 95.006, 145], ["M9", 95.006, 151],
  ["M9", 100.562, 139], ["M9", 100.562, 145], ["M9", 100.562, 151],
  ["M9", 139.454, 39], ["M9", 139.454, 45], ["M9", 139.454, 51],
  ["M9", 145.01, 39], ["M9", 145.01, 45], ["M9", 145.01, 51],
  ["M9", 150.566, 39], ["M9", 150.566, 45], ["M9", 150.566, 51],
  ["M9", 139.454, 89], ["M9", 139.454, 95], ["M9", 139.454, 101],
  ["M9", 145.01, 89], ["M9", 145.01, 95], ["M9", 145.01, 101],
  ["M9", 150.566, 89], ["M9", 150.566, 95], ["M9", 150.566, 101],
  ["M9", 139.454, 139], ["M9", 139.454, 145], ["M9", 139.454, 151],
  ["M9", 145.01, 139], ["M9", 145.01, 145], ["M9", 145.01, 151],
  ["M9", 150.566, 139], ["M9", 150.566, 145], ["M9", 150.566, 151],
]
