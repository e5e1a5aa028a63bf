# Revision B0 of the MMVD array: sign-off configuration. B0 is A0's final layout with two ECOs, and its
# sources are the patched copy that make writes under build/flow/b0/src2.
include = ["signoff/mmvd.limits.toml", "signoff/mmvd.bumps.toml", "signoff/mmvd_common.toml", "signoff/mmvd_modes.toml"]
name = "mmvd_b0"
design = "build/flow/b0/design.json"
patience = 3

[files]
synth = "build/flow/b0/synth2/synth.v"
def = "build/flow/b0/eco2/eco2.def"
gds = "build/flow/b0/final/final.gds"

# Both ECOs against A0's final layout. The macros and the power grid are held by placement (no start cell
# moved or removed) and by the grid, drc and lvs checks, since the frozen check has no item of their own.
[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_bank_arb.read_age*", "u_ring.chain*146*", "u_ring.hold*146*", "u_cfg_sync.cfg*146*", "u_cost.slot_cfg*146*"]
reason = "the ECOs' new flip-flops are new sinks of the clock tree: six refusal ages on the leaves of the grant registers' clock, and the five registers of tie_distance_first (the ring, its holding register, the core's copy and the two CU slots) on their neighbours' leaves"

# Each ECO is held to 500 instances moved or resized; these figures count both together
[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "cells_resized"
max = 500

# Probe runs on B0's sources. The bench runs from the root, so each run names the copy's cases.
[[extra_bench]]
top = "mmvd_tb"
files = ["build/flow/b0/src2/tb/mmvd_tb.sv", "build/flow/b0/src2/tb/mmvd_probes.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=scan +case=mix +stall=30 +res_stall=30 +seed=13 +case_root=build/flow/b0/src2/tests/cases",
  "+test=stalls +case=vertical +res_stall=30 +seed=14 +case_root=build/flow/b0/src2/tests/cases",
]
