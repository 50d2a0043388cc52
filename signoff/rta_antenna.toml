# Chaconne-RTA antenna partition
include = "signoff/rta_antenna.limits.toml"
design = "designs/rta_antenna.json"
patience = 3

[files]
synth = "build/rta_antenna/1_synth.v"
def = "build/rta_antenna/8_route.def"
gds = "build/rta_antenna/8_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/rta_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rta_antenna/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rta_antenna/capture.sdc"]

# Port budgets of the partition, derived in the specification (Port budgets)

# FFT interface on the die's west edge
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# channel-estimation streams on the die's east edge
[[timing.port]]
name = ["aligned_*"]
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# tester pins in shift and capture
[[timing.port]]
name = ["aligned_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ports that meet a channel register of the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# Power over the peak phase, the first burst, which no read-out overlaps
[power]
workload = "test=workload,seed=1"
from_ns = "first_burst_start_ns"
to_ns = "first_burst_end_ns"
# Each SRAM counts 0.975 mW, the rate of the symbol-buffer SRAM being written, one word in four cycles. Sign-off adds
# this figure to the 4.10 mW that the SRAM's Liberty charges at this clock whether or not it is accessed, so the
# figure takes those off.
macro_mw.fakeram_256x128 = -3.125

# code that no input reaches
[[coverage.exclude]]
module = "rta_sine_rom"
text = ["default: value = 15'd0;"]
reason = "rta_sincos drives the index with a quarter-wave offset of 0 to 255 or with 256 less that offset, so no index above 256 reaches the default"
