# Sargasso-HSC 1.0 GHz speed grade, the specification's limits
# Same RTL, latencies in cycles, outline, pins, memories, corners and port
# budgets as the 900 MHz base revision; the clock is 1.000 ns at SS. The
# budgets are the outside's delays, which do not shrink with this block's
# period.

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

# the longest bound on an asynchronous input, one period
[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ingress
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# dispatch
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# completion
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# scan and other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# every port in scan shift, 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# macro power assumed for static IR drop: the base revision's 2.0 and
# 1.0 mW at 900 MHz, scaled with the clock to 1.0 GHz
[power.macro_mw]
fakeram_256x128 = 2.222
fakeregfile_64x64 = 1.111
fakeregfile_128x64 = 1.111

# sustained throughput of the workload run
[[goal]]
figure = "bench_msgs_per_kcycle"
min = 980

# worst latencies over every case of the bench, in cycles, as in the base revision
[[goal]]
figure = "bench_max_msg_latency"
max = 7

[[goal]]
figure = "bench_max_wake_latency"
max = 6

# the base revision's outline: die 217.728 x 155.520 um
[[goal]]
figure = "die_area_um2"
max = 33862
