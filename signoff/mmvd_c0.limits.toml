# Limits of the specification for revision C0 of the block mmvd: revision B0's function laid out
# afresh as a faster speed grade, 1.25 GHz at SS. Every other limit is that of A0 and B0.
kind = "block"
kit = "asap7"
cells = 100000                         # with the 1.5 size ratio, a ceiling of 150,000 synthesized cells:
                                       # about twice the corrected planned size of 78,000 cells at 3 lanes

[limits]
ir_drop_pct = 3                        # static drop on each rail

[routing]
top_layer = "M7"                       # signal routing M1 to M7

[power]
macro_mw.fakeram_256x64 = 2.64         # 2.5 mW for each active 256x64 bank at 1.188 GHz, scaled to 1.25 GHz
macro_mw.fakeram7_128x64 = 1.58        # 1.5 mW for each active 128x64 bank, scaled the same way

[timing]
max_delay_ns = 0.80                    # a crossing or an asynchronous input is bounded by one core period

# Clocks. The port clk carries the core clock in functional mode and the shift clock in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800                      # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]        # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0                       # register ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode, by interface: the same delays as at 1.188 GHz.
[[timing.port]]
name = ["desc_*"]                      # candidate descriptor, from the adjacent merge unit
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["fill_*"]                      # reference fill, from the fetch unit across the core
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["org_*"]                       # original rows
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["res_*"]                       # result; res_ready takes the south-edge input budget of 380 ps
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ring_*"]                      # daisy-chained register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                           # scan shift: 40% of the 10 ns shift period each way
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput in cycles, as for A0 and B0: a bi-predicted 16x16 unit takes at most 6,000 cycles at
# 4 interpolation lanes, and the figure scales inversely with the lane count (3 to 5 accepted).
[[goal]]
figure = "bench_lanes"
min = 3
max = 5

[[goal]]
figure = "bi16_lane_cycles"
value = "bench_max_bi16_cycles * bench_lanes"
max = 24000

# Outline: the same slot in the core as A0 and B0.
[[goal]]
figure = "die_area_um2"
min = 85400
max = 87300
