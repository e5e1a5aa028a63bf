# Revision A0 of the MMVD array: sign-off configuration
include = ["signoff/mmvd.limits.toml", "signoff/mmvd.bumps.toml", "signoff/mmvd_common.toml", "signoff/mmvd_modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

# Probe runs: the bench with checks bound into the bank arbiter and every clock gate. They stand apart
# because the bench proper must not reach inside the design. The second gives the longest run of read
# refusals on the case of long vertical offsets.
[[extra_bench]]
top = "mmvd_tb"
files = ["tb/mmvd_tb.sv", "tb/mmvd_probes.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=scan +case=mix +stall=30 +res_stall=30 +seed=13",
  "+test=stalls +case=vertical +res_stall=30 +seed=14",
]
