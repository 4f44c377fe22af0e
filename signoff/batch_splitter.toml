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
# The block is fed from bumps over it, as in the SoC: each rail on a 50 um grid, VSS 25 um off VDD in
# both directions, each bump a 16 um pad on the M9 straps. Every M9 strap of the rail under a pad
# is fed at the pad's centre and 6 um either side. The points follow the straps of the present
# outline (VDD at 7.252 um plus steps of 10.8 um, VSS at 4.052 um plus the same steps).
[power]
sources.VDD = [
  ["M9", 18.052, 14], ["M9", 18.052, 20], ["M9", 18.052, 26],
  ["M9", 18.052, 64], ["M9", 18.052, 70], ["M9", 18.052, 76],
  ["M9", 18.052, 114], ["M9", 18.052, 120], ["M9", 18.052, 126],
  ["M9", 72.052, 14], ["M9", 72.052, 20], ["M9", 72.052, 26],
  ["M9", 72.052, 64], ["M9", 72.052, 70], ["M9", 72.052, 76],
  ["M9", 72.052, 114], ["M9", 72.052, 120], ["M9", 72.052, 126],
  ["M9", 115.252, 14], ["M9", 115.252, 20], ["M9", 115.252, 26],
  ["M9", 126.052, 14], ["M9", 126.052, 20], ["M9", 126.052, 26],
  ["M9", 115.252, 64], ["M9", 115.252, 70], ["M9", 115.252, 76],
  ["M9", 126.052, 64], ["M9", 126.052, 70], ["M9", 126.052, 76],
  ["M9", 115.252, 114], ["M9", 115.252, 120], ["M9", 115.252, 126],
  ["M9", 126.052, 114], ["M9", 126.052, 120], ["M9", 126.052, 126],
  ["M9", 169.252, 14], ["M9", 169.252, 20], ["M9", 169.252, 26],
  ["M9", 169.252, 64], ["M9", 169.252, 70], ["M9", 169.252, 76],
  ["M9", 169.252, 114], ["M9", 169.252, 120], ["M9", 169.252, 126],
]
sources.VSS = [
  ["M9", 47.252, 39], ["M9", 47.252, 45], ["M9", 47.252, 51],
  ["M9", 47.252, 89], ["M9", 47.252, 95], ["M9", 47.252, 101],
  ["M9", 47.252, 139], ["M9", 47.252, 145], ["M9", 47.252, 151],
  ["M9", 90.452, 39], ["M9", 90.452, 45], ["M9", 90.452, 51],
  ["M9", 101.252, 39], ["M9", 101.252, 45], ["M9", 101.252, 51],
  ["M9", 90.452, 89], ["M9", 90.452, 95], ["M9", 90.452, 101],
  ["M9", 101.252, 89], ["M9", 101.252, 95], ["M9", 101.252, 101],
  ["M9", 90.452, 139], ["M9", 90.452, 145], ["M9", 90.452, 151],
  ["M9", 101.252, 139], ["M9", 101.252, 145], ["M9", 101.252, 151],
  ["M9", 144.452, 39], ["M9", 144.452, 45], ["M9", 144.452, 51],
  ["M9", 144.452, 89], ["M9", 144.452, 95], ["M9", 144.452, 101],
  ["M9", 144.452, 139], ["M9", 144.452, 145], ["M9", 144.452, 151],
]
