# ldpc_decoder sign-off configuration of the syndrome weight ECO (release 1.1)
include = "signoff/ldpc_decoder.limits.toml"
name = "ldpc_decoder_eco"
design = "eco/design.json"
patience = 3

# ECO layout; -D results=DIR judges a copy of it
[vars]
results = "build/eco/layout/results/asap7/ldpc_decoder/base"

[files]
synth = "build/eco/synth/ldpc_decoder.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement; the ECO's flops are stitched into the chains of their bands"

[power]
workload = "test=workload,case_dir=cases"

# The release 1.0 layout stays as it is, but for the cells that the ECO
# adds, removes, resizes or moves
[frozen]
start = "build/layout/results/asap7/ldpc_decoder/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the syndrome weight ECO replaces the cones of status bits 43:32 and adds the weight's 69 flops; each group below says why its cells changed"
# Exceptions: written by scripts/eco_exceptions.py from the ECO stage's change report
except = [
  # removed: the release's cells of status bits 43:32 (the gating to 0 on the status beat, inside the beat multiplexer of those bits) and their buffers, which drove nothing once the patched cones took their registers' inputs
  "u_output._1926_",
  "u_output._2151_",
  "u_output._2152_",
  "u_output._2153_",
  "u_output._2154_",
  "u_output._2156_",
  "u_output._2157_",
  "u_output._2158_",
  "u_output._2159_",
  "u_output._2160_",
  "u_output._2161_",
  "u_output._2163_",
  "u_output._2164_",
  "u_output._2165_",
  "u_output._2166_",
  "u_output._2167_",
  "u_output._2168_",
  "u_output._2170_",
  "u_output._2171_",
  "u_output._2172_",
  "u_output._2173_",
  "u_output._2174_",
  "u_output._2175_",
  "u_output._2177_",
  "u_output._2178_",
  "u_output._2179_",
  "u_output._2180_",
  "u_output._2181_",
  "u_output._2182_",
  "u_output._2184_",
  "u_output._2185_",
  "u_output._2186_",
  "u_output._2187_",
  "u_output._2188_",
  "u_output._2189_",
  "u_output._2191_",
  "u_output._2192_",
  "u_output._2193_",
  "u_output._2194_",
  "u_output._2195_",
  "u_output._2196_",
  "u_output._2198_",
  "u_output._2199_",
  "u_output._2200_",
  "u_output._2201_",
  "u_output._2202_",
  "u_output._2203_",
  "u_output._2205_",
  "u_output._2206_",
  "u_output._2207_",
  "u_output._2208_",
  "u_output._2209_",
  "u_output._2210_",
  "u_output._2212_",
  "u_output._2213_",
  "u_output._2214_",
  "u_output._2215_",
  "u_output._2216_",
  "u_output._2217_",
  "u_output._2219_",
  "u_output._2220_",
  "u_output._2221_",
  "u_output._2222_",
  "u_output._2223_",
  "u_output._2224_",
  "u_output._2226_",
  "u_output._2227_",
  "u_output._2228_",
  "u_output._2229_",
  "u_output._2230_",
  "u_output._2231_",
  "u_output._2233_",
  "u_output._2234_",
  "u_output._2409_",
  "u_output._2410_",
  "u_output._2411_",
  "u_output._2412_",
  "u_output._2413_",
  "u_output._2414_",
  "u_output._2415_",
  "u_output._2416_",
  "u_output._2417_",
  "u_output._2418_",
  "u_output._2419_",
  "u_output._2420_",
  # added flops: the weight's counts, accumulator, status record and status queue, on leaves of the ungated clock tree
  "u_datapath.syndrome_weight[0]$_DFFE_PP_",
  "u_datapath.syndrome_weight[10]$_DFFE_PP_",
  "u_datapath.syndrome_weight[11]$_DFFE_PP_",
  "u_datapath.syndrome_weight[1]$_DFFE_PP_",
  "u_datapath.syndrome_weight[2]$_DFFE_PP_",
  "u_datapath.syndrome_weight[3]$_DFFE_PP_",
  "u_datapath.syndrome_weight[4]$_DFFE_PP_",
  "u_datapath.syndrome_weight[5]$_DFFE_PP_",
  "u_datapath.syndrome_weight[6]$_DFFE_PP_",
  "u_datapath.syndrome_weight[7]$_DFFE_PP_",
  "u_datapath.syndrome_weight[8]$_DFFE_PP_",
  "u_datapath.syndrome_weight[9]$_DFFE_PP_",
  "u_datapath.weight_count[0]$_DFF_P_",
  "u_datapath.weight_count[10]$_DFF_P_",
  "u_datapath.weight_count[11]$_DFF_P_",
  "u_datapath.weight_count[12]$_DFF_P_",
  "u_datapath.weight_count[13]$_DFF_P_",
  "u_datapath.weight_count[14]$_DFF_P_",
  "u_datapath.weight_count[15]$_DFF_P_",
  "u_datapath.weight_count[16]$_DFF_P_",
  "u_datapath.weight_count[17]$_DFF_P_",
  "u_datapath.weight_count[18]$_DFF_P_",
  "u_datapath.weight_count[19]$_DFF_P_",
  "u_datapath.weight_count[1]$_DFF_P_",
  "u_datapath.weight_count[2]$_DFF_P_",
  "u_datapath.weight_count[3]$_DFF_P_",
  "u_datapath.weight_count[4]$_DFF_P_",
  "u_datapath.weight_count[5]$_DFF_P_",
  "u_datapath.weight_count[6]$_DFF_P_",
  "u_datapath.weight_count[7]$_DFF_P_",
  "u_datapath.weight_count[8]$_DFF_P_",
  "u_datapath.weight_count[9]$_DFF_P_",
  "u_datapath.weight_count_valid$_SDFF_PP0_",
  "u_output.queue_weight[0]$_DFFE_PP_",
  "u_output.queue_weight[10]$_DFFE_PP_",
  "u_output.queue_weight[11]$_DFFE_PP_",
  "u_output.queue_weight[12]$_DFFE_PP_",
  "u_output.queue_weight[13]$_DFFE_PP_",
  "u_output.queue_weight[14]$_DFFE_PP_",
  "u_output.queue_weight[15]$_DFFE_PP_",
  "u_output.queue_weight[16]$_DFFE_PP_",
  "u_output.queue_weight[17]$_DFFE_PP_",
  "u_output.queue_weight[18]$_DFFE_PP_",
  "u_output.queue_weight[19]$_DFFE_PP_",
  "u_output.queue_weight[1]$_DFFE_PP_",
  "u_output.queue_weight[20]$_DFFE_PP_",
  "u_output.queue_weight[21]$_DFFE_PP_",
  "u_output.queue_weight[22]$_DFFE_PP_",
  "u_output.queue_weight[23]$_DFFE_PP_",
  "u_output.queue_weight[2]$_DFFE_PP_",
  "u_output.queue_weight[3]$_DFFE_PP_",
  "u_output.queue_weight[4]$_DFFE_PP_",
  "u_output.queue_weight[5]$_DFFE_PP_",
  "u_output.queue_weight[6]$_DFFE_PP_",
  "u_output.queue_weight[7]$_DFFE_PP_",
  "u_output.queue_weight[8]$_DFFE_PP_",
  "u_output.queue_weight[9]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[0]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[10]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[11]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[1]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[2]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[3]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[4]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[5]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[6]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[7]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[8]$_DFFE_PP_",
  "u_sequencer.u_mode_controller.status_weight[9]$_DFFE_PP_",
]
# Resized in place by the ECO's repair, not listed: hold7839, hold7954, rebuffer404
# End of the exceptions
