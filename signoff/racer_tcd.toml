include = "signoff/racer_tcd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/racer_tcd/synth/racer_tcd.synth.v"
odb = "build/racer_tcd/final/racer_tcd.final.odb"
gds = "build/racer_tcd/final/racer_tcd.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# functional mode first, so that it is the main mode
[[mode]]
name = "func"
sdc = ["flow/racer_tcd.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/racer_tcd.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched by location after global placement, so the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and passes tcd_reset_sync"

# reset bypass in scan test
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["registers.core_reset_sync.first_stage"]
modes = ["shift"]
reason = "With test_mode high the reset pin bypasses tcd_reset_sync and is the core reset itself. It enters hclk only through the two-stage tcd_sync of CORE_RESET."

# handshake between the register slave and the core
[[crossing]]
scheme = "synchroniser"
from = ["registers.request_sync_channel[*].request_sync.d", "registers.acknowledge_channel[*].acknowledge_sync.d"]
reason = "The request and acknowledge of each of the two four-phase channels pass a two-stage tcd_sync into the other clock."

[[crossing]]
scheme = "qualified"
from = ["registers.operation", "registers.operation_write"]
reason = "The operation of a request is loaded before its request rises and holds until its acknowledge is seen in hclk. The core reads it only while the synchronized request is up and not yet answered."

[[crossing]]
scheme = "qualified"
from = ["registers.held_data"]
to = ["registers.read_data"]
reason = "The held data is loaded in the cycle in which the acknowledge rises, and read_data takes it only once the acknowledge synchronizer shows that edge in hclk."

# port enables and the core reset state
[[crossing]]
scheme = "synchroniser"
from = ["registers.port_enable"]
reason = "Each PORT_ENABLE bit is a level that passes its own two-stage tcd_sync into clk. A symbol that meets a change may be accepted or dropped, as the interface specification allows."

[[crossing]]
scheme = "synchroniser"
from = ["reset_copy[4].distributed"]
reason = "The core reset copy of the register unit passes a two-stage tcd_sync into hclk, where it is read as STATUS.CORE_RESET and refuses core accesses."

# fabric inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "The slave treats sequential and non-sequential transfers alike, so HTRANS[0] is not read. The widest writable register is CLEAR, whose bits end at 10."

# The activity is taken from the steady eight-port part of the workload run,
# after the first decisions (edge 784) and before the last symbol (edge 14479).
[power]
workload = "test=workload"
from_ns = 1000
to_ns = 16000

# The feed points stand for 16 um bumps, each rail on a 50 um grid, VDD at
# (25 + 50 i, 25 + 50 j) and VSS at (50 + 50 i, 50 + 50 j) from the die origin.
# Each bump feeds the M9 straps of its net under it, at its centre and 6 um to
# either side. The points lie on the straps of the 216.5 by 111.2 um
# floorplan and move with it.
[power.sources]
VDD = [
  ["M9", 21.34, 19.0], ["M9", 21.34, 25.0], ["M9", 21.34, 31.0], ["M9", 27.82, 19.0], ["M9", 27.82, 25.0], ["M9", 27.82, 31.0],
  ["M9", 73.18, 19.0], ["M9", 73.18, 25.0], ["M9", 73.18, 31.0], ["M9", 79.66, 19.0], ["M9", 79.66, 25.0], ["M9", 79.66, 31.0],
  ["M9", 118.54, 19.0], ["M9", 118.54, 25.0], ["M9", 118.54, 31.0], ["M9", 125.02, 19.0], ["M9", 125.02, 25.0], ["M9", 125.02, 31.0], ["M9", 131.5, 19.0], ["M9", 131.5, 25.0], ["M9", 131.5, 31.0],
  ["M9", 170.38, 19.0], ["M9", 170.38, 25.0], ["M9", 170.38, 31.0], ["M9", 176.86, 19.0], ["M9", 176.86, 25.0], ["M9", 176.86, 31.0],
  ["M9", 21.34, 69.0], ["M9", 21.34, 75.0], ["M9", 21.34, 81.0], ["M9", 27.82, 69.0], ["M9", 27.82, 75.0], ["M9", 27.82, 81.0],
  ["M9", 73.18, 69.0], ["M9", 73.18, 75.0], ["M9", 73.18, 81.0], ["M9", 79.66, 69.0], ["M9", 79.66, 75.0], ["M9", 79.66, 81.0],
  ["M9", 118.54, 69.0], ["M9", 118.54, 75.0], ["M9", 118.54, 81.0], ["M9", 125.02, 69.0], ["M9", 125.02, 75.0], ["M9", 125.02, 81.0], ["M9", 131.5, 69.0], ["M9", 131.5, 75.0], ["M9", 131.5, 81.0],
  ["M9", 170.38, 69.0], ["M9", 170.38, 75.0], ["M9", 170.38, 81.0], ["M9", 176.86, 69.0], ["M9", 176.86, 75.0], ["M9", 176.86, 81.0],
]
VSS = [
  ["M9", 44.02, 44.0], ["M9", 44.02, 50.0], ["M9", 44.02, 56.0], ["M9", 50.5, 44.0], ["M9", 50.5, 50.0], ["M9", 50.5, 56.0], ["M9", 56.98, 44.0], ["M9", 56.98, 50.0], ["M9", 56.98, 56.0],
  ["M9", 95.86, 44.0], ["M9", 95.86, 50.0], ["M9", 95.86, 56.0], ["M9", 102.34, 44.0], ["M9", 102.34, 50.0], ["M9", 102.34, 56.0],
  ["M9", 147.7, 44.0], ["M9", 147.7, 50.0], ["M9", 147.7, 56.0], ["M9", 154.18, 44.0], ["M9", 154.18, 50.0], ["M9", 154.18, 56.0],
  ["M9", 193.06, 44.0], ["M9", 193.06, 50.0], ["M9", 193.06, 56.0], ["M9", 199.54, 44.0], ["M9", 199.54, 50.0], ["M9", 199.54, 56.0], ["M9", 206.02, 44.0], ["M9", 206.02, 50.0], ["M9", 206.02, 56.0],
  ["M9", 44.02, 94.0], ["M9", 44.02, 100.0], ["M9", 44.02, 106.0], ["M9", 50.5, 94.0], ["M9", 50.5, 100.0], ["M9", 50.5, 106.0], ["M9", 56.98, 94.0], ["M9", 56.98, 100.0], ["M9", 56.98, 106.0],
  ["M9", 95.86, 94.0], ["M9", 95.86, 100.0], ["M9", 95.86, 106.0], ["M9", 102.34, 94.0], ["M9", 102.34, 100.0], ["M9", 102.34, 106.0],
  ["M9", 147.7, 94.0], ["M9", 147.7, 100.0], ["M9", 147.7, 106.0], ["M9", 154.18, 94.0], ["M9", 154.18, 100.0], ["M9", 154.18, 106.0],
  ["M9", 193.06, 94.0], ["M9", 193.06, 100.0], ["M9", 193.06, 106.0], ["M9", 199.54, 94.0], ["M9", 199.54, 100.0], ["M9", 199.54, 106.0], ["M9", 206.02, 94.0], ["M9", 206.02, 100.0], ["M9", 206.02, 106.0],
]
