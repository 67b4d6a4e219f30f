# Agrimony-FlitRx receive layer: targets of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.2 }

# functional mode: core clock and register-port clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["io_*", "cache_*", "mem_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_flit"
max = 4.0

[[goal]]
figure = "bench_max_slot_latency"
max = 8

[[goal]]
figure = "bench_max_cancel_latency"
max = 7

# outline fixed at RTL freeze: the L's bounding box, 439.560 x 219.780 um at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 96607
