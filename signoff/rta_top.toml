# Chaconne-RTA top level
include = ["signoff/rta_top.limits.toml", "signoff/rta_top.bumps.toml"]
design = "designs/rta_top.json"
patience = 3

[files]
synth = "build/rta_top/1_synth.v"
def = "build/rta_top/8_route.def"
gds = "build/rta_top/8_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/rta_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rta_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rta_top/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "rta_antenna"
lef = "build/rta_antenna/abstract/rta_antenna.lef"
gds = "build/rta_antenna/8_route.gds"
lib = { slow = "build/rta_antenna/abstract/rta_antenna_SS.lib", typical = "build/rta_antenna/abstract/rta_antenna_TT.lib", fast = "build/rta_antenna/abstract/rta_antenna_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# Power over the peak phase, the last read-out, which no burst overlaps
[power]
workload = "test=workload,seed=1"
from_ns = "last_readout_start_ns"
to_ns = "last_readout_end_ns"
# Each SRAM counts 3 mW, the rate of the ramp SRAM being read, one word a cycle. Sign-off adds this figure to the
# 4.10 mW that the SRAM's Liberty charges at this clock whether or not it is accessed, so the figure takes those off.
macro_mw.fakeram_256x128 = -1.1

# code that no input reaches
[[coverage.exclude]]
module = "rta_sine_rom"
text = ["default: value = 15'd0;"]
reason = "rta_sincos drives the index with a quarter-wave offset of 0 to 255 or with 256 less that offset, so no index above 256 reaches the default"
