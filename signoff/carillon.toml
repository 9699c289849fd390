# ==============================================================================
# carillon.toml: sign-off configuration of the carillon block
# ==============================================================================

include = ["signoff/carillon.limits.toml", "signoff/carillon.power.toml"]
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

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------
# Revision 2 is an ECO on the routed database of release 1.1, which make
# start rebuilds from the checkout's history. Pins, outline, placement and the
# clock tree stay; only the start gates that the patch left without a load go,
# and only the new flip-flops join the tree, each on a leaf it shares with
# start registers.
[frozen]
start  = "build/start/src/build/carillon/final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# begin of the ECO's exceptions, written by make frozen-except
# 179 start gates that the patch left without a load and removed,
# and 140 new flip-flops on leaves of the clock tree (4 patterns)
except = [
  "g_chain*.u_farrow.clip_q*",
  "g_chain*.u_farrow.loaded_q*",
  "u_precoder.g_antenna*.clip_q*",
  "u_regs.g_clip*.count_q*",
  "_106100_",
  "_107783_",
  "_107784_",
  "_107785_",
  "_119509_",
  "_119510_",
  "_119511_",
  "_119512_",
  "_119623_",
  "_119624_",
  "_120424_",
  "_120425_",
  "_120426_",
  "_120427_",
  "_120428_",
  "_120433_",
  "_120568_",
  "_120569_",
  "_120722_",
  "_120723_",
  "_124381_",
  "_124385_",
  "_124386_",
  "_124387_",
  "_131792_",
  "_131793_",
  "_131794_",
  "_131924_",
  "_131925_",
  "_131926_",
  "_132128_",
  "_132129_",
  "_132132_",
  "_132133_",
  "_132134_",
  "_132135_",
  "_132329_",
  "_132341_",
  "_132471_",
  "_132751_",
  "_132774_",
  "_133238_",
  "_133239_",
  "_133330_",
  "_133331_",
  "_133343_",
  "_133344_",
  "_133573_",
  "_133802_",
  "_133868_",
  "_133869_",
  "_133870_",
  "_135763_",
  "_135764_",
  "_135765_",
  "_136628_",
  "_136629_",
  "_136630_",
  "_136631_",
  "_136632_",
  "_136633_",
  "_136634_",
  "_136635_",
  "_143049_",
  "_143050_",
  "_143110_",
  "_143111_",
  "_143112_",
  "_143113_",
  "_143172_",
  "_143173_",
  "_143485_",
  "_143486_",
  "_143487_",
  "_143488_",
  "_143489_",
  "_143490_",
  "_143530_",
  "_143550_",
  "_143551_",
  "_143686_",
  "_143687_",
  "_144071_",
  "_144145_",
  "_144146_",
  "_144147_",
  "_144148_",
  "_144149_",
  "_144150_",
  "_144151_",
  "_144152_",
  "_144153_",
  "_144154_",
  "_144155_",
  "_144156_",
  "_144157_",
  "_144158_",
  "_144159_",
  "_147518_",
  "_147887_",
  "_148244_",
  "_148266_",
  "_148694_",
  "_148695_",
  "_148696_",
  "_148697_",
  "_148698_",
  "_148699_",
  "_152940_",
  "_152942_",
  "_152943_",
  "_153009_",
  "_153010_",
  "_153011_",
  "_153027_",
  "_153028_",
  "_153029_",
  "_153030_",
  "_153031_",
  "_153037_",
  "_153109_",
  "_153134_",
  "_153135_",
  "_153195_",
  "_153196_",
  "_153197_",
  "_153198_",
  "_153199_",
  "_153200_",
  "_153201_",
  "_153218_",
  "_153219_",
  "_153220_",
  "_153237_",
  "_153238_",
  "_153746_",
  "_153747_",
  "_153930_",
  "_153931_",
  "_153942_",
  "_156204_",
  "_156207_",
  "_156209_",
  "_156379_",
  "_156478_",
  "_156479_",
  "_156752_",
  "_156755_",
  "_156756_",
  "_157447_",
  "_157448_",
  "_160868_",
  "_160869_",
  "_160878_",
  "_161000_",
  "_161001_",
  "_161065_",
  "_161066_",
  "_162247_",
  "_162248_",
  "_162452_",
  "_162453_",
  "_162691_",
  "_162692_",
  "_162936_",
  "_163037_",
  "_163039_",
  "_163040_",
  "_163094_",
  "_163095_",
  "_163096_",
  "_163135_",
  "_163136_",
  "_163138_",
  "_163139_",
  "_166249_",
  "_166250_",
  "_166382_",
  "rebuffer1112",
]
# end of the ECO's exceptions
reason = "the patch of revision 2 removes the start gates whose loads moved to new logic, and hangs the clip flags, strobes and counters on leaves of the existing tree"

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
