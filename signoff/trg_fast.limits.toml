# Houdan-TRG speed grade: the same unit at 1.4 GHz on the updated kit, in the outline, pins and SRAM placement of trg
kind = "block"
kit = "asap7"

# planned size; synthesis may hold 1.5 times this
cells = 50000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the tap and trigger-out budgets are wire across the pipe, so they stay the same in time at the faster clock
[[timing.port]]
name = "tap_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.455]

[[timing.port]]
name = "trig_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.05, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.05, 0.455]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# workload throughput: tap vectors per core cycle over all eight stages
[[goal]]
figure = "bench_vectors_per_cycle"
min = 8.0

# the outline of trg, 200.016 x 127.440 um, so that the grade takes the same place in each pipe
[[goal]]
figure = "die_area_um2"
max = 25491
