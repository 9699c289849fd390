# ==============================================================================
# carillon.toml: sign-off configuration of the carillon block
# ==============================================================================

include = ["signoff/carillon.limits.toml", "signoff/carillon.power.toml"]
design  = "design.json"

# A placed layout can be judged while the routed one is missing:
# signoff run signoff/carillon.toml --only crossings -D layout=place
[vars]
layout = "final"

# synth.v is the synthesized netlist from which the flow built the layout.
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
reason = "flip-flops become scan flip-flops after the floorplan, are stitched after global placement and are stitched again along the clock tree once it is built"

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
from   = ["u_reg_bridge.report_q*", "u_reg_bridge.u_compute_reset_sync.sync_q*"]
reason = "compute reset report and its acknowledge, four-phase, through two-stage synchronizers, so a reset shorter than an hclk period is still seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hclk_rst.u_sync.sync_q*"]
reason = "fabric reset, synchronized into the compute domain as reset status"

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
# fed at those crossings. The [power] table is in carillon.power.toml, which
# make power-sources writes from the final layout.

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The bridge's held-data assertion must stop the bench when the held read data
# moves while the acknowledge crosses.
[[fault]]
patch = "tests/faults/held_data_moves.patch"
fails = "bench"

# The feed-point check must refuse a list written for a narrower outline.
[[fault]]
name    = "stale_feed_points"
build   = "cp tests/cases/power_sources_stale.toml signoff/carillon.power.toml"
command = "make check-power-sources"
says    = "are stale against the layout"
needs   = ["build/carillon/final.def"]

# With sram_256x64's clock gate shut on bus reads, AHB reads of the capture
# memory and the calibration table find no clock edge, and the bench must fail.
[[fault]]
patch = "tests/faults/gate_closed_on_bus_reads.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Release 3.0 takes a smaller outline, and every port keeps its edge and its
# order along the edge. make start rebuilds release 1.3's final layout from
# the checkout's history; releases 1.4 and 2.0 kept its pins.
[frozen]
start  = "build/start/src/build/carillon/final.def"
keep   = ["pin_order"]
reason = "release 3.0 is a smaller outline in which every port keeps the edge and the order along it of releases 1.1 to 2.0"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Release 3.0's die, 188.73 x 125.82 um, rounded up to the next square micron
# (specification, floorplan section). The locked limit bounds the old outline.
[[goal]]
figure = "die_area_um2"
max    = 23747

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Release 3.1 gates the SRAM clocks for at least 20 mW less than release 3.0's
# 121.86 mW at the workload, with the same stated SRAM power (specification,
# memory section).
[[goal]]
figure = "power_mw"
max    = 101.8

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# views/ holds copies of what make views writes (make release-views), so the
# committed views must equal a fresh build from the routed database.
[[rebuilt]]
committed = "views/carillon.lef"
built     = "build/carillon/views/carillon.lef"

[[rebuilt]]
committed = "views/carillon_ss.lib"
built     = "build/carillon/views/carillon_ss.lib"

[[rebuilt]]
committed = "views/carillon_ff.lib"
built     = "build/carillon/views/carillon_ff.lib"

[[rebuilt]]
committed = "views/carillon.sdc"
built     = "build/carillon/views/carillon.sdc"
