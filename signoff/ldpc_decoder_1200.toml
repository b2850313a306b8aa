# ldpc_decoder sign-off configuration, 1.2 GHz grade
include = "signoff/ldpc_decoder_1200.limits.toml"
name = "ldpc_decoder_1200"
design = "designs/ldpc_decoder_1200.json"
patience = 3

# The same routed layout as the 1.0 GHz grade; -D results=DIR judges a copy of it
[vars]
results = "build/layout/results/asap7/ldpc_decoder/base"

[files]
synth = "build/synth/ldpc_decoder.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The block's own drop is held to the share that the top's grid leaves it at
# 1.2 GHz: 1.23% on VDD and 1.18% on VSS, so the lower of the two on both.
# The locked file sets the limit itself, which an including file may not set
# again, so the tighter bar is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 1.18

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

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
