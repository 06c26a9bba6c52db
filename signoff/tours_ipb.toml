# ------------------------------------------------------------------------------
# tours_ipb.toml          sign-off configuration of the flat block
# ------------------------------------------------------------------------------
include = "signoff/tours_ipb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tours_ipb.synth.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Platform cut to M1 to M7 by setup/derive_platform.tcl
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_m7.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_DFFHQNV2X.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_DFFHQNH2V2X.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_DFFHQNV4X.lef",
       "build/platform/asap7_m7/lef/fakeram7_64x256.lef",
       "build/platform/asap7_m7/lef/fakeregfile_32x46.lef",
       "build/platform/asap7_m7/lef/fakeram7_256x32.lef"]

# Macros: own models, Liberty without internal power
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
lib   = { slow = "build/platform/asap7_m7/macros/fakeram7_64x256.lib", typical = "build/platform/asap7_m7/macros/fakeram7_64x256.lib", fast = "build/platform/asap7_m7/macros/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]
lib   = { slow = "build/platform/asap7_m7/macros/fakeregfile_32x46.lib", typical = "build/platform/asap7_m7/macros/fakeregfile_32x46.lib", fast = "build/platform/asap7_m7/macros/fakeregfile_32x46.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
lib   = { slow = "build/platform/asap7_m7/macros/fakeram7_256x32.lib", typical = "build/platform/asap7_m7/macros/fakeram7_256x32.lib", fast = "build/platform/asap7_m7/macros/fakeram7_256x32.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Crossings between pclk and clk_l2, and the reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_l2_n", "presetn"]
reason = "reset pins are asynchronous and pass two-flop synchronizers in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.snap_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.l2_cfg_valid", "u_cfg_cdc.snap_ack"]
reason = "request and acknowledge levels of the configuration and counter handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.held_enable", "u_cfg_cdc.held_threshold", "u_cfg_cdc.held_probe_shift", "u_cfg_cdc.held_cmd", "u_cfg_cdc.held_index", "u_cfg_cdc.snapshot"]
reason = "held words, stable from before their request until its acknowledge, loaded on the synchronized request or acknowledge"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata", "apb_paddr"]
reason = "registers are at most four bits wide and word aligned, so the upper write-data bits and address bits 1:0 are not decoded"
