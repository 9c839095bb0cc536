# Sargasso-HSC, the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ingress, base revision
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# dispatch, base revision
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# completion, base revision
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

# macro power assumed for static IR drop
[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_msgs_per_kcycle"
min = 980

# worst latencies over every case of the bench, in cycles
[[goal]]
figure = "bench_max_msg_latency"
max = 7

[[goal]]
figure = "bench_max_wake_latency"
max = 6

# outline at RTL freeze: core 211.680 x 151.200 um at 52% placed
# utilization, die east-west 1.4 times north-south (217.728 x 155.520 um)
[[goal]]
figure = "die_area_um2"
max = 33862
