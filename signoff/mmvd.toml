# Revision A0 of the MMVD array: sign-off configuration
include = "signoff/mmvd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode. They carry no data while scan_en is low, and keep the core port budget
# rather than a false path, so that no port goes untimed. Each chain starts and ends on the flip-flops
# beside its pins, which meets it; chain 15 is on ring_clk, whose 4 ns bound lies within this entry.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Macros, with our own models: the kit's 256x64 model ORs a write into the old word,
# and the 128x64 ships an empty stub.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after a first global placement"
