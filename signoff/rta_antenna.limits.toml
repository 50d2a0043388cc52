# Chaconne-RTA antenna partition: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 68,000 instances
cells = 136000

[limits]
# 3% at 1.25 times peak is 2.4% at peak, shared as 1.8% top and 0.6% partition
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# outline fixed at RTL freeze: 302.4 x 90.18 um, 62% utilization of the rows beside the SRAMs
[[goal]]
figure = "die_area_um2"
min = 27269
max = 27272
