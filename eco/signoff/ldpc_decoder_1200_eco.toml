# ldpc_decoder sign-off configuration of the high-error flag ECO, 1.2 GHz grade
include = "signoff/ldpc_decoder_1200.limits.toml"
name = "ldpc_decoder_1200_eco"
design = "eco/design_1200.json"
patience = 3

# ECO layout on the spares of the routed layout; -D results=DIR judges a copy of it
[vars]
results = "build/eco/layout/results/asap7/ldpc_decoder/base"

# The patched sources' synthesis is the netlist that the ECO's is compared with
[files]
synth = "build/eco/synth/ldpc_decoder.v"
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
workload = "+test=workload +case_dir=build/eco/src/tests/cases"

# The routed layout stays as it is but for the wiring of the changed nets: no
# cell is added, removed, moved or resized, and the base layers, pins and
# clock tree are those of the start
[frozen]
start = "build/layout/results/asap7/ldpc_decoder/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the high-error flag is wired from spare cells placed in release 3.1, in the metal and via layers alone"
