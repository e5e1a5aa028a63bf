# Revision C0 of the MMVD array: B0's function at 1.25 GHz, laid out afresh in A0's slot of the core. Its
# sources are the copy that make writes under build/flow/c0/src.
include = ["signoff/mmvd_c0.limits.toml", "signoff/mmvd.bumps.toml", "signoff/mmvd_common.toml"]
name = "mmvd_c0"
design = "$c0/design.json"
patience = 3

# C0's build folder; a trial layout in another folder is judged with -D c0=FOLDER
[vars]
c0 = "build/flow/c0"

[files]
synth = "$c0/flow/synth/synth.v"
def = "$c0/flow/final/final.def"
gds = "$c0/flow/final/final.gds"

# Modes, with clk at 800 ps in functional mode
[[mode]]
name = "func"
sdc = ["constraints/c0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c0/shift.sdc"]

# C0 takes A0's slot in the core, so its outline, ports, pins and their order are held to A0's final
# layout. The macros, the power grid and the clock tree are built again.
[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "C0 is a faster grade for the same slot in the core: the core's floorplan and its wiring to the block must not change, while the macros, grid and tree are laid out afresh for 800 ps"

# Probe runs on C0's sources, as for B0, at 800 ps
[[extra_bench]]
top = "mmvd_tb"
files = ["$c0/src/tb/mmvd_tb.sv", "$c0/src/tb/mmvd_probes.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=scan +case=mix +stall=30 +res_stall=30 +seed=13 +case_root=build/flow/c0/src/tests/cases +period_ns=0.800",
  "+test=stalls +case=vertical +res_stall=30 +seed=14 +case_root=build/flow/c0/src/tests/cases +period_ns=0.800",
]
