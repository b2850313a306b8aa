# ldpc_decoder sign-off configuration, compact derivative at 1.0 GHz
include = "signoff/ldpc_decoder_compact.limits.toml"
name = "ldpc_decoder_compact"
design = "designs/ldpc_decoder_compact.json"
patience = 3

# Compact layout; -D results=DIR judges a copy of it
[vars]
results = "build/layout_compact/results/asap7/ldpc_decoder/base"

[files]
synth = "build/synth_compact/ldpc_decoder.v"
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
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
