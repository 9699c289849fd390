# ==============================================================================
# carillon.toml: sign-off configuration of the carillon block
# ==============================================================================

include = "signoff/carillon.limits.toml"
design  = "design.json"

# A placed layout can be judged while the routed one is missing:
# signoff run signoff/carillon.toml --only crossings -D layout=place
[vars]
layout = "final"

[files]
synth = "build/carillon/synth.v"
def   = "build/carillon/$layout.def"
gds   = "build/carillon/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/carillon_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/carillon_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's models OR each write into the old word, so the project's own
# models with plain writes stand in.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"

# Synchronizer stages are never stitched, so shift leaves the reset path as it is.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "synchronizer stages stay out of the scan chains, so the reset path is the same in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.req_q*", "u_reg_bridge.ack_q*"]
reason = "bridge request and acknowledge, four-phase, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_rst.rst_q*", "u_hclk_rst.u_sync.sync_q*"]
reason = "each domain's reset (the compute internal reset, the fabric synchronizer output), synchronized into the other domain as reset status"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_bridge.xfer_*_q*"]
gated_by = ["u_reg_bridge.u_req_sync.sync_q*", "u_reg_bridge.u_ack_sync.sync_q*"]
reason   = "held address, data and response, stable for two receiving cycles before the synchronized handshake"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are served alike, so only htrans[1] is decoded"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The chip's M8 straps cross the M7 supply pins every 20 um, and each rail is
# fed at those crossings. scripts/power_sources.py writes the points from a
# placed layout, so they follow the outline and the M7 strap pitch.
[power]
mode = "func"
sources.VDD = [
  ["M7", 3.898, 10.000], ["M7", 14.698, 10.000], ["M7", 25.498, 10.000], ["M7", 36.298, 10.000], ["M7", 47.098, 10.000], ["M7", 57.898, 10.000], ["M7", 68.698, 10.000], ["M7", 79.498, 10.000], ["M7", 90.298, 10.000], ["M7", 101.098, 10.000], ["M7", 111.898, 10.000], ["M7", 122.698, 10.000], ["M7", 133.498, 10.000], ["M7", 144.298, 10.000], ["M7", 155.098, 10.000], ["M7", 165.898, 10.000], ["M7", 176.698, 10.000], ["M7", 187.498, 10.000], ["M7", 198.298, 10.000],
  ["M7", 3.898, 30.000], ["M7", 14.698, 30.000], ["M7", 25.498, 30.000], ["M7", 36.298, 30.000], ["M7", 47.098, 30.000], ["M7", 57.898, 30.000], ["M7", 68.698, 30.000], ["M7", 79.498, 30.000], ["M7", 90.298, 30.000], ["M7", 101.098, 30.000], ["M7", 111.898, 30.000], ["M7", 122.698, 30.000], ["M7", 133.498, 30.000], ["M7", 144.298, 30.000], ["M7", 155.098, 30.000], ["M7", 165.898, 30.000], ["M7", 176.698, 30.000], ["M7", 187.498, 30.000], ["M7", 198.298, 30.000],
  ["M7", 3.898, 50.000], ["M7", 14.698, 50.000], ["M7", 25.498, 50.000], ["M7", 36.298, 50.000], ["M7", 47.098, 50.000], ["M7", 57.898, 50.000], ["M7", 68.698, 50.000], ["M7", 79.498, 50.000], ["M7", 90.298, 50.000], ["M7", 101.098, 50.000], ["M7", 111.898, 50.000], ["M7", 122.698, 50.000], ["M7", 133.498, 50.000], ["M7", 144.298, 50.000], ["M7", 155.098, 50.000], ["M7", 165.898, 50.000], ["M7", 176.698, 50.000], ["M7", 187.498, 50.000], ["M7", 198.298, 50.000],
  ["M7", 3.898, 70.000], ["M7", 14.698, 70.000], ["M7", 25.498, 70.000], ["M7", 36.298, 70.000], ["M7", 47.098, 70.000], ["M7", 57.898, 70.000], ["M7", 68.698, 70.000], ["M7", 79.498, 70.000], ["M7", 90.298, 70.000], ["M7", 101.098, 70.000], ["M7", 111.898, 70.000], ["M7", 122.698, 70.000], ["M7", 133.498, 70.000], ["M7", 144.298, 70.000], ["M7", 155.098, 70.000], ["M7", 165.898, 70.000], ["M7", 176.698, 70.000], ["M7", 187.498, 70.000], ["M7", 198.298, 70.000],
  ["M7", 3.898, 90.000], ["M7", 14.698, 90.000], ["M7", 25.498, 90.000], ["M7", 36.298, 90.000], ["M7", 47.098, 90.000], ["M7", 57.898, 90.000], ["M7", 68.698, 90.000], ["M7", 79.498, 90.000], ["M7", 90.298, 90.000], ["M7", 101.098, 90.000], ["M7", 111.898, 90.000], ["M7", 122.698, 90.000], ["M7", 133.498, 90.000], ["M7", 144.298, 90.000], ["M7", 155.098, 90.000], ["M7", 165.898, 90.000], ["M7", 176.698, 90.000], ["M7", 187.498, 90.000], ["M7", 198.298, 90.000],
  ["M7", 3.898, 110.000], ["M7", 14.698, 110.000], ["M7", 25.498, 110.000], ["M7", 36.298, 110.000], ["M7", 47.098, 110.000], ["M7", 57.898, 110.000], ["M7", 68.698, 110.000], ["M7", 79.498, 110.000], ["M7", 90.298, 110.000], ["M7", 101.098, 110.000], ["M7", 111.898, 110.000], ["M7", 122.698, 110.000], ["M7", 133.498, 110.000], ["M7", 144.298, 110.000], ["M7", 155.098, 110.000], ["M7", 165.898, 110.000], ["M7", 176.698, 110.000], ["M7", 187.498, 110.000], ["M7", 198.298, 110.000],
  ["M7", 3.898, 130.000], ["M7", 14.698, 130.000], ["M7", 25.498, 130.000], ["M7", 36.298, 130.000], ["M7", 47.098, 130.000], ["M7", 57.898, 130.000], ["M7", 68.698, 130.000], ["M7", 79.498, 130.000], ["M7", 90.298, 130.000], ["M7", 101.098, 130.000], ["M7", 111.898, 130.000], ["M7", 122.698, 130.000], ["M7", 133.498, 130.000], ["M7", 144.298, 130.000], ["M7", 155.098, 130.000], ["M7", 165.898, 130.000], ["M7", 176.698, 130.000], ["M7", 187.498, 130.000], ["M7", 198.298, 130.000],
]
sources.VSS = [
  ["M7", 2.810, 10.000], ["M7", 13.610, 10.000], ["M7", 24.410, 10.000], ["M7", 35.210, 10.000], ["M7", 46.010, 10.000], ["M7", 56.810, 10.000], ["M7", 67.610, 10.000], ["M7", 78.410, 10.000], ["M7", 89.210, 10.000], ["M7", 100.010, 10.000], ["M7", 110.810, 10.000], ["M7", 121.610, 10.000], ["M7", 132.410, 10.000], ["M7", 143.210, 10.000], ["M7", 154.010, 10.000], ["M7", 164.810, 10.000], ["M7", 175.610, 10.000], ["M7", 186.410, 10.000], ["M7", 197.210, 10.000],
  ["M7", 2.810, 30.000], ["M7", 13.610, 30.000], ["M7", 24.410, 30.000], ["M7", 35.210, 30.000], ["M7", 46.010, 30.000], ["M7", 56.810, 30.000], ["M7", 67.610, 30.000], ["M7", 78.410, 30.000], ["M7", 89.210, 30.000], ["M7", 100.010, 30.000], ["M7", 110.810, 30.000], ["M7", 121.610, 30.000], ["M7", 132.410, 30.000], ["M7", 143.210, 30.000], ["M7", 154.010, 30.000], ["M7", 164.810, 30.000], ["M7", 175.610, 30.000], ["M7", 186.410, 30.000], ["M7", 197.210, 30.000],
  ["M7", 2.810, 50.000], ["M7", 13.610, 50.000], ["M7", 24.410, 50.000], ["M7", 35.210, 50.000], ["M7", 46.010, 50.000], ["M7", 56.810, 50.000], ["M7", 67.610, 50.000], ["M7", 78.410, 50.000], ["M7", 89.210, 50.000], ["M7", 100.010, 50.000], ["M7", 110.810, 50.000], ["M7", 121.610, 50.000], ["M7", 132.410, 50.000], ["M7", 143.210, 50.000], ["M7", 154.010, 50.000], ["M7", 164.810, 50.000], ["M7", 175.610, 50.000], ["M7", 186.410, 50.000], ["M7", 197.210, 50.000],
  ["M7", 2.810, 70.000], ["M7", 13.610, 70.000], ["M7", 24.410, 70.000], ["M7", 35.210, 70.000], ["M7", 46.010, 70.000], ["M7", 56.810, 70.000], ["M7", 67.610, 70.000], ["M7", 78.410, 70.000], ["M7", 89.210, 70.000], ["M7", 100.010, 70.000], ["M7", 110.810, 70.000], ["M7", 121.610, 70.000], ["M7", 132.410, 70.000], ["M7", 143.210, 70.000], ["M7", 154.010, 70.000], ["M7", 164.810, 70.000], ["M7", 175.610, 70.000], ["M7", 186.410, 70.000], ["M7", 197.210, 70.000],
  ["M7", 2.810, 90.000], ["M7", 13.610, 90.000], ["M7", 24.410, 90.000], ["M7", 35.210, 90.000], ["M7", 46.010, 90.000], ["M7", 56.810, 90.000], ["M7", 67.610, 90.000], ["M7", 78.410, 90.000], ["M7", 89.210, 90.000], ["M7", 100.010, 90.000], ["M7", 110.810, 90.000], ["M7", 121.610, 90.000], ["M7", 132.410, 90.000], ["M7", 143.210, 90.000], ["M7", 154.010, 90.000], ["M7", 164.810, 90.000], ["M7", 175.610, 90.000], ["M7", 186.410, 90.000], ["M7", 197.210, 90.000],
  ["M7", 2.810, 110.000], ["M7", 13.610, 110.000], ["M7", 24.410, 110.000], ["M7", 35.210, 110.000], ["M7", 46.010, 110.000], ["M7", 56.810, 110.000], ["M7", 67.610, 110.000], ["M7", 78.410, 110.000], ["M7", 89.210, 110.000], ["M7", 100.010, 110.000], ["M7", 110.810, 110.000], ["M7", 121.610, 110.000], ["M7", 132.410, 110.000], ["M7", 143.210, 110.000], ["M7", 154.010, 110.000], ["M7", 164.810, 110.000], ["M7", 175.610, 110.000], ["M7", 186.410, 110.000], ["M7", 197.210, 110.000],
  ["M7", 2.810, 130.000], ["M7", 13.610, 130.000], ["M7", 24.410, 130.000], ["M7", 35.210, 130.000], ["M7", 46.010, 130.000], ["M7", 56.810, 130.000], ["M7", 67.610, 130.000], ["M7", 78.410, 130.000], ["M7", 89.210, 130.000], ["M7", 100.010, 130.000], ["M7", 110.810, 130.000], ["M7", 121.610, 130.000], ["M7", 132.410, 130.000], ["M7", 143.210, 130.000], ["M7", 154.010, 130.000], ["M7", 164.810, 130.000], ["M7", 175.610, 130.000], ["M7", 186.410, 130.000], ["M7", 197.210, 130.000],
]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bridge's held-data assertion must stop the bench when the held read data
# moves while the acknowledge crosses.
[[fault]]
patch = "tests/faults/held_data_moves.patch"
fails = "bench"
