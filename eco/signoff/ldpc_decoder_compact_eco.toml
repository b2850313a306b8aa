# ldpc_decoder sign-off configuration of the high-error flag ECO, compact derivative at 1.0 GHz
include = "signoff/ldpc_decoder_compact.limits.toml"
name = "ldpc_decoder_compact_eco"
design = "eco/design_compact.json"
patience = 3

# ECO layout on the spares of the routed layout; -D results=DIR judges a copy of it
[vars]
results = "build/eco/layout_compact/results/asap7/ldpc_decoder/base"

# The patched sources' synthesis is the netlist that the ECO's is compared with
[files]
synth = "build/eco/synth_compact/ldpc_decoder.v"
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
workload = "+test=workload +case_dir=build/eco/src/tests/cases"

# The routed layout stays as it is but for the wiring of the changed nets: no
# cell is added, removed, moved or resized, and the base layers, pins and
# clock tree are those of the start
[frozen]
start = "build/layout_compact/results/asap7/ldpc_decoder/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the high-error flag is wired from spare cells placed in release 3.1, in the metal and via layers alone"
