# Chaconne-RTA top level: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 30,000 instances of its own
cells = 60000

[limits]
# 3% at 1.25 times peak is 2.4% at peak, shared as 1.8% top and 0.6% partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossing and asynchronous input bound, below three core cycles
max_delay_ns = 1.35

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["scan_clk_*"]
modes = ["shift", "capture"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# FFT interface, which abuts
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# window offset to the sample buffer ahead of the FFT
[[timing.port]]
name = ["window_*"]
modes = ["func"]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# channel-estimation streams
[[timing.port]]
name = ["aligned_*"]
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# every port is a tester pin in shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# drivers and loads of the remaining ports (clocks, resets, test_mode)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# a symbol is accepted on every antenna in its 4,096-cycle burst
[[goal]]
figure = "bench_burst_cycles"
max = 4096

# a symbol leaves on every stream in 4,096 cycles while channel estimation is ready
[[goal]]
figure = "bench_readout_cycles"
max = 4096

# window offset at most 24 cycles after a symbol's last tracking pilot
[[goal]]
figure = "bench_window_latency_cycles"
max = 24

# outline fixed at RTL freeze: 309.312 x 640.17 um, about 2:1, four partitions with 12 um channels and the ramp SRAM slab
[[goal]]
figure = "die_area_um2"
min = 198011
max = 198014
