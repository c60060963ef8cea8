# version 2 of the top, laid out by the top's flow from its patched sources: the top's limits
include = "signoff/pme_cluster.limits.toml"
name = "pme_cluster_v2"
design = "designs/pme_cluster_v2.json"

[vars]
lane_views = "build/pme_lane"

[files]
synth = "build/pme_cluster_v2/synth.v"
def = "build/pme_cluster_v2/eco.def"
gds = "build/pme_cluster_v2/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "pme_lane"
lef = "$lane_views/pme_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/pme_lane_slow.lib", typical = "$lane_views/pme_lane_typical.lib", fast = "$lane_views/pme_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pme_cluster.sdc"]

[[mode]]
name = "lanes_off"
sdc = ["constraints/pme_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_cluster.sdc"]

# scan data, a fifth of the clk_core period on each side
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 4

# the functional budgets hold in scan shift too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks, reset and test controls
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the cluster reset is asynchronous and reaches the registers through the reset synchronizer in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request_q*"]
reason = "the TAP's status request enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.acknowledge_q*"]
gated_by = ["jtag_trst_n"]
reason = "the acknowledge enters tck through a two-flop synchronizer that the TAP reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_tap.hold_q*"]
reason = "the status word is held in clk_core from the acknowledge until the TAP, after the synchronized acknowledge, has captured it"

[power]
# feed points on the M9 straps under each bump pad, from the bump table of the pdn stage (make top-bumps-check)
sources.VDD = [
  ["M9", 81.000, 158.240],
  ["M9", 81.000, 160.560],
  ["M9", 81.000, 162.880],
  ["M9", 81.000, 165.200],
  ["M9", 81.000, 167.520],
  ["M9", 81.000, 169.840],
  ["M9", 71.000, 158.240],
  ["M9", 71.000, 160.560],
  ["M9", 71.000, 162.880],
  ["M9", 71.000, 165.200],
  ["M9", 71.000, 167.520],
  ["M9", 71.000, 169.840],
  ["M9", 181.000, 158.240],
  ["M9", 181.000, 160.560],
  ["M9", 181.000, 162.880],
  ["M9", 181.000, 165.200],
  ["M9", 181.000, 167.520],
  ["M9", 181.000, 169.840],
  ["M9", 171.000, 158.240],
  ["M9", 171.000, 160.560],
  ["M9", 171.000, 162.880],
  ["M9", 171.000, 165.200],
  ["M9", 171.000, 167.520],
  ["M9", 171.000, 169.840],
  ["M9", 281.000, 158.240],
  ["M9", 281.000, 160.560],
  ["M9", 281.000, 162.880],
  ["M9", 281.000, 165.200],
  ["M9", 281.000, 167.520],
  ["M9", 281.000, 169.840],
  ["M9", 271.000, 158.240],
  ["M9", 271.000, 160.560],
  ["M9", 271.000, 162.880],
  ["M9", 271.000, 165.200],
  ["M9", 271.000, 167.520],
  ["M9", 271.000, 169.840],
  ["M9", 31.000, 208.240],
  ["M9", 31.000, 210.560],
  ["M9", 31.000, 212.880],
  ["M9", 31.000, 215.200],
  ["M9", 31.000, 217.520],
  ["M9", 31.000, 219.840],
  ["M9", 21.000, 208.240],
  ["M9", 21.000, 210.560],
  ["M9", 21.000, 212.880],
  ["M9", 21.000, 215.200],
  ["M9", 21.000, 217.520],
  ["M9", 21.000, 219.840],
  ["M9", 131.000, 208.240],
  ["M9", 131.000, 210.560],
  ["M9", 131.000, 212.880],
  ["M9", 131.000, 215.200],
  ["M9", 131.000, 217.520],
  ["M9", 131.000, 219.840],
  ["M9", 121.000, 208.240],
  ["M9", 121.000, 210.560],
  ["M9", 121.000, 212.880],
  ["M9", 121.000, 215.200],
  ["M9", 121.000, 217.520],
  ["M9", 121.000, 219.840],
  ["M9", 231.000, 208.240],
  ["M9", 231.000, 210.560],
  ["M9", 231.000, 212.880],
  ["M9", 231.000, 215.200],
  ["M9", 231.000, 217.520],
  ["M9", 231.000, 219.840],
  ["M9", 221.000, 208.240],
  ["M9", 221.000, 210.560],
  ["M9", 221.000, 212.880],
  ["M9", 221.000, 215.200],
  ["M9", 221.000, 217.520],
  ["M9", 221.000, 219.840],
]
sources.VDD_LANE = [
  ["M9", 24.333, 8.240],
  ["M9", 24.333, 10.560],
  ["M9", 24.333, 12.880],
  ["M9", 24.333, 15.200],
  ["M9", 24.333, 17.520],
  ["M9", 24.333, 19.840],
  ["M9", 124.333, 8.240],
  ["M9", 124.333, 10.560],
  ["M9", 124.333, 12.880],
  ["M9", 124.333, 15.200],
  ["M9", 124.333, 17.520],
  ["M9", 124.333, 19.840],
  ["M9", 224.333, 8.240],
  ["M9", 224.333, 10.560],
  ["M9", 224.333, 12.880],
  ["M9", 224.333, 15.200],
  ["M9", 224.333, 17.520],
  ["M9", 224.333, 19.840],
  ["M9", 74.333, 58.240],
  ["M9", 74.333, 60.560],
  ["M9", 74.333, 62.880],
  ["M9", 74.333, 65.200],
  ["M9", 74.333, 67.520],
  ["M9", 74.333, 69.840],
  ["M9", 174.333, 58.240],
  ["M9", 174.333, 60.560],
  ["M9", 174.333, 62.880],
  ["M9", 174.333, 65.200],
  ["M9", 174.333, 67.520],
  ["M9", 174.333, 69.840],
  ["M9", 274.333, 58.240],
  ["M9", 274.333, 60.560],
  ["M9", 274.333, 62.880],
  ["M9", 274.333, 65.200],
  ["M9", 274.333, 67.520],
  ["M9", 274.333, 69.840],
  ["M9", 24.333, 108.240],
  ["M9", 24.333, 110.560],
  ["M9", 24.333, 112.880],
  ["M9", 24.333, 115.200],
  ["M9", 24.333, 117.520],
  ["M9", 24.333, 119.840],
  ["M9", 124.333, 108.240],
  ["M9", 124.333, 110.560],
  ["M9", 124.333, 112.880],
  ["M9", 124.333, 115.200],
  ["M9", 124.333, 117.520],
  ["M9", 124.333, 119.840],
  ["M9", 224.333, 108.240],
  ["M9", 224.333, 110.560],
  ["M9", 224.333, 112.880],
  ["M9", 224.333, 115.200],
  ["M9", 224.333, 117.520],
  ["M9", 224.333, 119.840],
  ["M9", 74.333, 258.240],
  ["M9", 74.333, 260.560],
  ["M9", 74.333, 262.880],
  ["M9", 74.333, 265.200],
  ["M9", 74.333, 267.520],
  ["M9", 74.333, 269.840],
  ["M9", 174.333, 258.240],
  ["M9", 174.333, 260.560],
  ["M9", 174.333, 262.880],
  ["M9", 174.333, 265.200],
  ["M9", 174.333, 267.520],
  ["M9", 174.333, 269.840],
  ["M9", 274.333, 258.240],
  ["M9", 274.333, 260.560],
  ["M9", 274.333, 262.880],
  ["M9", 274.333, 265.200],
  ["M9", 274.333, 267.520],
  ["M9", 274.333, 269.840],
  ["M9", 24.333, 308.240],
  ["M9", 24.333, 310.560],
  ["M9", 24.333, 312.880],
  ["M9", 24.333, 315.200],
  ["M9", 24.333, 317.520],
  ["M9", 24.333, 319.840],
  ["M9", 124.333, 308.240],
  ["M9", 124.333, 310.560],
  ["M9", 124.333, 312.880],
  ["M9", 124.333, 315.200],
  ["M9", 124.333, 317.520],
  ["M9", 124.333, 319.840],
  ["M9", 224.333, 308.240],
  ["M9", 224.333, 310.560],
  ["M9", 224.333, 312.880],
  ["M9", 224.333, 315.200],
  ["M9", 224.333, 317.520],
  ["M9", 224.333, 319.840],
  ["M9", 74.333, 358.240],
  ["M9", 74.333, 360.560],
  ["M9", 74.333, 362.880],
  ["M9", 74.333, 365.200],
  ["M9", 74.333, 367.520],
  ["M9", 74.333, 369.840],
  ["M9", 174.333, 358.240],
  ["M9", 174.333, 360.560],
  ["M9", 174.333, 362.880],
  ["M9", 174.333, 365.200],
  ["M9", 174.333, 367.520],
  ["M9", 174.333, 369.840],
  ["M9", 274.333, 358.240],
  ["M9", 274.333, 360.560],
  ["M9", 274.333, 362.880],
  ["M9", 274.333, 365.200],
  ["M9", 274.333, 367.520],
  ["M9", 274.333, 369.840],
]
sources.VSS = [
  ["M9", 77.666, 8.240],
  ["M9", 77.666, 10.560],
  ["M9", 77.666, 12.880],
  ["M9", 77.666, 15.200],
  ["M9", 77.666, 17.520],
  ["M9", 77.666, 19.840],
  ["M9", 177.666, 8.240],
  ["M9", 177.666, 10.560],
  ["M9", 177.666, 12.880],
  ["M9", 177.666, 15.200],
  ["M9", 177.666, 17.520],
  ["M9", 177.666, 19.840],
  ["M9", 277.666, 8.240],
  ["M9", 277.666, 10.560],
  ["M9", 277.666, 12.880],
  ["M9", 277.666, 15.200],
  ["M9", 277.666, 17.520],
  ["M9", 277.666, 19.840],
  ["M9", 27.666, 58.240],
  ["M9", 27.666, 60.560],
  ["M9", 27.666, 62.880],
  ["M9", 27.666, 65.200],
  ["M9", 27.666, 67.520],
  ["M9", 27.666, 69.840],
  ["M9", 127.666, 58.240],
  ["M9", 127.666, 60.560],
  ["M9", 127.666, 62.880],
  ["M9", 127.666, 65.200],
  ["M9", 127.666, 67.520],
  ["M9", 127.666, 69.840],
  ["M9", 227.666, 58.240],
  ["M9", 227.666, 60.560],
  ["M9", 227.666, 62.880],
  ["M9", 227.666, 65.200],
  ["M9", 227.666, 67.520],
  ["M9", 227.666, 69.840],
  ["M9", 77.666, 108.240],
  ["M9", 77.666, 110.560],
  ["M9", 77.666, 112.880],
  ["M9", 77.666, 115.200],
  ["M9", 77.666, 117.520],
  ["M9", 77.666, 119.840],
  ["M9", 177.666, 108.240],
  ["M9", 177.666, 110.560],
  ["M9", 177.666, 112.880],
  ["M9", 177.666, 115.200],
  ["M9", 177.666, 117.520],
  ["M9", 177.666, 119.840],
  ["M9", 277.666, 108.240],
  ["M9", 277.666, 110.560],
  ["M9", 277.666, 112.880],
  ["M9", 277.666, 115.200],
  ["M9", 277.666, 117.520],
  ["M9", 277.666, 119.840],
  ["M9", 27.666, 158.240],
  ["M9", 27.666, 160.560],
  ["M9", 27.666, 162.880],
  ["M9", 27.666, 165.200],
  ["M9", 27.666, 167.520],
  ["M9", 27.666, 169.840],
  ["M9", 127.666, 158.240],
  ["M9", 127.666, 160.560],
  ["M9", 127.666, 162.880],
  ["M9", 127.666, 165.200],
  ["M9", 127.666, 167.520],
  ["M9", 127.666, 169.840],
  ["M9", 227.666, 158.240],
  ["M9", 227.666, 160.560],
  ["M9", 227.666, 162.880],
  ["M9", 227.666, 165.200],
  ["M9", 227.666, 167.520],
  ["M9", 227.666, 169.840],
  ["M9", 77.666, 208.240],
  ["M9", 77.666, 210.560],
  ["M9", 77.666, 212.880],
  ["M9", 77.666, 215.200],
  ["M9", 77.666, 217.520],
  ["M9", 77.666, 219.840],
  ["M9", 177.666, 208.240],
  ["M9", 177.666, 210.560],
  ["M9", 177.666, 212.880],
  ["M9", 177.666, 215.200],
  ["M9", 177.666, 217.520],
  ["M9", 177.666, 219.840],
  ["M9", 277.666, 208.240],
  ["M9", 277.666, 210.560],
  ["M9", 277.666, 212.880],
  ["M9", 277.666, 215.200],
  ["M9", 277.666, 217.520],
  ["M9", 277.666, 219.840],
  ["M9", 27.666, 258.240],
  ["M9", 27.666, 260.560],
  ["M9", 27.666, 262.880],
  ["M9", 27.666, 265.200],
  ["M9", 27.666, 267.520],
  ["M9", 27.666, 269.840],
  ["M9", 127.666, 258.240],
  ["M9", 127.666, 260.560],
  ["M9", 127.666, 262.880],
  ["M9", 127.666, 265.200],
  ["M9", 127.666, 267.520],
  ["M9", 127.666, 269.840],
  ["M9", 227.666, 258.240],
  ["M9", 227.666, 260.560],
  ["M9", 227.666, 262.880],
  ["M9", 227.666, 265.200],
  ["M9", 227.666, 267.520],
  ["M9", 227.666, 269.840],
  ["M9", 77.666, 308.240],
  ["M9", 77.666, 310.560],
  ["M9", 77.666, 312.880],
  ["M9", 77.666, 315.200],
  ["M9", 77.666, 317.520],
  ["M9", 77.666, 319.840],
  ["M9", 177.666, 308.240],
  ["M9", 177.666, 310.560],
  ["M9", 177.666, 312.880],
  ["M9", 177.666, 315.200],
  ["M9", 177.666, 317.520],
  ["M9", 177.666, 319.840],
  ["M9", 277.666, 308.240],
  ["M9", 277.666, 310.560],
  ["M9", 277.666, 312.880],
  ["M9", 277.666, 315.200],
  ["M9", 277.666, 317.520],
  ["M9", 277.666, 319.840],
  ["M9", 27.666, 358.240],
  ["M9", 27.666, 360.560],
  ["M9", 27.666, 362.880],
  ["M9", 27.666, 365.200],
  ["M9", 27.666, 367.520],
  ["M9", 27.666, 369.840],
  ["M9", 127.666, 358.240],
  ["M9", 127.666, 360.560],
  ["M9", 127.666, 362.880],
  ["M9", 127.666, 365.200],
  ["M9", 127.666, 367.520],
  ["M9", 127.666, 369.840],
  ["M9", 227.666, 358.240],
  ["M9", 227.666, 360.560],
  ["M9", 227.666, 362.880],
  ["M9", 227.666, 365.200],
  ["M9", 227.666, 367.520],
  ["M9", 227.666, 369.840],
]
