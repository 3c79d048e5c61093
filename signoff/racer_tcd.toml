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
from = ["registers.refused"]
reason = "The core loads refused in the cycle in which the acknowledge rises, and the fabric side reads it for a CLEAR's response only once the acknowledge synchronizer shows that edge in hclk."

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
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "The slave treats sequential and non-sequential transfers alike, so HTRANS[0] is not read. The widest writable register is CLEAR, whose bits end at 10."

# The activity is taken from the steady eight-port part of the workload run,
# after the first decisions (edge 1024) and before the last symbol (edge 14719).
[power]
workload = "test=workload"
from_ns = 1300
to_ns = 16300

# The chip feeds the block from its grid on the Pad layer, whose straps cross
# the block every 25 um for each net, VDD from 6.25 um and VSS from 18.75 um
# above the die's lower edge, and join every M9 strap of their own net (the
# supply section of the integration notes). Each crossing is a feed point.
[power.sources]
# written by make flow-sources from the grid database
VDD = [
  ["M9", 8.380, 6.250], ["M9", 14.860, 6.250], ["M9", 21.340, 6.250], ["M9", 27.820, 6.250], ["M9", 34.300, 6.250], ["M9", 40.780, 6.250],
  ["M9", 47.260, 6.250], ["M9", 53.740, 6.250], ["M9", 60.220, 6.250], ["M9", 66.700, 6.250], ["M9", 73.180, 6.250], ["M9", 79.660, 6.250],
  ["M9", 86.140, 6.250], ["M9", 92.620, 6.250], ["M9", 99.100, 6.250], ["M9", 105.580, 6.250], ["M9", 112.060, 6.250], ["M9", 118.540, 6.250],
  ["M9", 125.020, 6.250], ["M9", 131.500, 6.250], ["M9", 137.980, 6.250], ["M9", 144.460, 6.250], ["M9", 150.940, 6.250], ["M9", 157.420, 6.250],
  ["M9", 163.900, 6.250], ["M9", 170.380, 6.250], ["M9", 176.860, 6.250], ["M9", 183.340, 6.250], ["M9", 189.820, 6.250], ["M9", 196.300, 6.250],
  ["M9", 202.780, 6.250], ["M9", 209.260, 6.250], ["M9", 8.380, 31.250], ["M9", 14.860, 31.250], ["M9", 21.340, 31.250], ["M9", 27.820, 31.250],
  ["M9", 34.300, 31.250], ["M9", 40.780, 31.250], ["M9", 47.260, 31.250], ["M9", 53.740, 31.250], ["M9", 60.220, 31.250], ["M9", 66.700, 31.250],
  ["M9", 73.180, 31.250], ["M9", 79.660, 31.250], ["M9", 86.140, 31.250], ["M9", 92.620, 31.250], ["M9", 99.100, 31.250], ["M9", 105.580, 31.250],
  ["M9", 112.060, 31.250], ["M9", 118.540, 31.250], ["M9", 125.020, 31.250], ["M9", 131.500, 31.250], ["M9", 137.980, 31.250], ["M9", 144.460, 31.250],
  ["M9", 150.940, 31.250], ["M9", 157.420, 31.250], ["M9", 163.900, 31.250], ["M9", 170.380, 31.250], ["M9", 176.860, 31.250], ["M9", 183.340, 31.250],
  ["M9", 189.820, 31.250], ["M9", 196.300, 31.250], ["M9", 202.780, 31.250], ["M9", 209.260, 31.250], ["M9", 8.380, 56.250], ["M9", 14.860, 56.250],
  ["M9", 21.340, 56.250], ["M9", 27.820, 56.250], ["M9", 34.300, 56.250], ["M9", 40.780, 56.250], ["M9", 47.260, 56.250], ["M9", 53.740, 56.250],
  ["M9", 60.220, 56.250], ["M9", 66.700, 56.250], ["M9", 73.180, 56.250], ["M9", 79.660, 56.250], ["M9", 86.140, 56.250], ["M9", 92.620, 56.250],
  ["M9", 99.100, 56.250], ["M9", 105.580, 56.250], ["M9", 112.060, 56.250], ["M9", 118.540, 56.250], ["M9", 125.020, 56.250], ["M9", 131.500, 56.250],
  ["M9", 137.980, 56.250], ["M9", 144.460, 56.250], ["M9", 150.940, 56.250], ["M9", 157.420, 56.250], ["M9", 163.900, 56.250], ["M9", 170.380, 56.250],
  ["M9", 176.860, 56.250], ["M9", 183.340, 56.250], ["M9", 189.820, 56.250], ["M9", 196.300, 56.250], ["M9", 202.780, 56.250], ["M9", 209.260, 56.250],
  ["M9", 8.380, 81.250], ["M9", 14.860, 81.250], ["M9", 21.340, 81.250], ["M9", 27.820, 81.250], ["M9", 34.300, 81.250], ["M9", 40.780, 81.250],
  ["M9", 47.260, 81.250], ["M9", 53.740, 81.250], ["M9", 60.220, 81.250], ["M9", 66.700, 81.250], ["M9", 73.180, 81.250], ["M9", 79.660, 81.250],
  ["M9", 86.140, 81.250], ["M9", 92.620, 81.250], ["M9", 99.100, 81.250], ["M9", 105.580, 81.250], ["M9", 112.060, 81.250], ["M9", 118.540, 81.250],
  ["M9", 125.020, 81.250], ["M9", 131.500, 81.250], ["M9", 137.980, 81.250], ["M9", 144.460, 81.250], ["M9", 150.940, 81.250], ["M9", 157.420, 81.250],
  ["M9", 163.900, 81.250], ["M9", 170.380, 81.250], ["M9", 176.860, 81.250], ["M9", 183.340, 81.250], ["M9", 189.820, 81.250], ["M9", 196.300, 81.250],
  ["M9", 202.780, 81.250], ["M9", 209.260, 81.250], ["M9", 8.380, 106.250], ["M9", 14.860, 106.250], ["M9", 21.340, 106.250], ["M9", 27.820, 106.250],
  ["M9", 34.300, 106.250], ["M9", 40.780, 106.250], ["M9", 47.260, 106.250], ["M9", 53.740, 106.250], ["M9", 60.220, 106.250], ["M9", 66.700, 106.250],
  ["M9", 73.180, 106.250], ["M9", 79.660, 106.250], ["M9", 86.140, 106.250], ["M9", 92.620, 106.250], ["M9", 99.100, 106.250], ["M9", 105.580, 106.250],
  ["M9", 112.060, 106.250], ["M9", 118.540, 106.250], ["M9", 125.020, 106.250], ["M9", 131.500, 106.250], ["M9", 137.980, 106.250], ["M9", 144.460, 106.250],
  ["M9", 150.940, 106.250], ["M9", 157.420, 106.250], ["M9", 163.900, 106.250], ["M9", 170.380, 106.250], ["M9", 176.860, 106.250], ["M9", 183.340, 106.250],
  ["M9", 189.820, 106.250], ["M9", 196.300, 106.250], ["M9", 202.780, 106.250], ["M9", 209.260, 106.250],
]
VSS = [
  ["M9", 5.140, 18.750], ["M9", 11.620, 18.750], ["M9", 18.100, 18.750], ["M9", 24.580, 18.750], ["M9", 31.060, 18.750], ["M9", 37.540, 18.750],
  ["M9", 44.020, 18.750], ["M9", 50.500, 18.750], ["M9", 56.980, 18.750], ["M9", 63.460, 18.750], ["M9", 69.940, 18.750], ["M9", 76.420, 18.750],
  ["M9", 82.900, 18.750], ["M9", 89.380, 18.750], ["M9", 95.860, 18.750], ["M9", 102.340, 18.750], ["M9", 108.820, 18.750], ["M9", 115.300, 18.750],
  ["M9", 121.780, 18.750], ["M9", 128.260, 18.750], ["M9", 134.740, 18.750], ["M9", 141.220, 18.750], ["M9", 147.700, 18.750], ["M9", 154.180, 18.750],
  ["M9", 160.660, 18.750], ["M9", 167.140, 18.750], ["M9", 173.620, 18.750], ["M9", 180.100, 18.750], ["M9", 186.580, 18.750], ["M9", 193.060, 18.750],
  ["M9", 199.540, 18.750], ["M9", 206.020, 18.750], ["M9", 212.500, 18.750], ["M9", 5.140, 43.750], ["M9", 11.620, 43.750], ["M9", 18.100, 43.750],
  ["M9", 24.580, 43.750], ["M9", 31.060, 43.750], ["M9", 37.540, 43.750], ["M9", 44.020, 43.750], ["M9", 50.500, 43.750], ["M9", 56.980, 43.750],
  ["M9", 63.460, 43.750], ["M9", 69.940, 43.750], ["M9", 76.420, 43.750], ["M9", 82.900, 43.750], ["M9", 89.380, 43.750], ["M9", 95.860, 43.750],
  ["M9", 102.340, 43.750], ["M9", 108.820, 43.750], ["M9", 115.300, 43.750], ["M9", 121.780, 43.750], ["M9", 128.260, 43.750], ["M9", 134.740, 43.750],
  ["M9", 141.220, 43.750], ["M9", 147.700, 43.750], ["M9", 154.180, 43.750], ["M9", 160.660, 43.750], ["M9", 167.140, 43.750], ["M9", 173.620, 43.750],
  ["M9", 180.100, 43.750], ["M9", 186.580, 43.750], ["M9", 193.060, 43.750], ["M9", 199.540, 43.750], ["M9", 206.020, 43.750], ["M9", 212.500, 43.750],
  ["M9", 5.140, 68.750], ["M9", 11.620, 68.750], ["M9", 18.100, 68.750], ["M9", 24.580, 68.750], ["M9", 31.060, 68.750], ["M9", 37.540, 68.750],
  ["M9", 44.020, 68.750], ["M9", 50.500, 68.750], ["M9", 56.980, 68.750], ["M9", 63.460, 68.750], ["M9", 69.940, 68.750], ["M9", 76.420, 68.750],
  ["M9", 82.900, 68.750], ["M9", 89.380, 68.750], ["M9", 95.860, 68.750], ["M9", 102.340, 68.750], ["M9", 108.820, 68.750], ["M9", 115.300, 68.750],
  ["M9", 121.780, 68.750], ["M9", 128.260, 68.750], ["M9", 134.740, 68.750], ["M9", 141.220, 68.750], ["M9", 147.700, 68.750], ["M9", 154.180, 68.750],
  ["M9", 160.660, 68.750], ["M9", 167.140, 68.750], ["M9", 173.620, 68.750], ["M9", 180.100, 68.750], ["M9", 186.580, 68.750], ["M9", 193.060, 68.750],
  ["M9", 199.540, 68.750], ["M9", 206.020, 68.750], ["M9", 212.500, 68.750], ["M9", 5.140, 93.750], ["M9", 11.620, 93.750], ["M9", 18.100, 93.750],
  ["M9", 24.580, 93.750], ["M9", 31.060, 93.750], ["M9", 37.540, 93.750], ["M9", 44.020, 93.750], ["M9", 50.500, 93.750], ["M9", 56.980, 93.750],
  ["M9", 63.460, 93.750], ["M9", 69.940, 93.750], ["M9", 76.420, 93.750], ["M9", 82.900, 93.750], ["M9", 89.380, 93.750], ["M9", 95.860, 93.750],
  ["M9", 102.340, 93.750], ["M9", 108.820, 93.750], ["M9", 115.300, 93.750], ["M9", 121.780, 93.750], ["M9", 128.260, 93.750], ["M9", 134.740, 93.750],
  ["M9", 141.220, 93.750], ["M9", 147.700, 93.750], ["M9", 154.180, 93.750], ["M9", 160.660, 93.750], ["M9", 167.140, 93.750], ["M9", 173.620, 93.750],
  ["M9", 180.100, 93.750], ["M9", 186.580, 93.750], ["M9", 193.060, 93.750], ["M9", 199.540, 93.750], ["M9", 206.020, 93.750], ["M9", 212.500, 93.750],
]
