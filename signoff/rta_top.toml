# Chaconne-RTA top level
include = ["signoff/rta_top.limits.toml", "signoff/rta_top.bumps.toml"]
design = "designs/rta_top.json"
patience = 3
# The four scan phases come from one tester period, 1.25 ns apart, so capture
# times the paths between the top and each partition across them.
related_clocks = [["scan_clk_0", "scan_clk_1", "scan_clk_2", "scan_clk_3"]]

[files]
synth = "build/rta_top/1_synth.v"
def = "build/rta_top/9_eco.def"
gds = "build/rta_top/9_eco.gds"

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
lef = "build/rta_antenna/final/rta_antenna.lef"
gds = "build/rta_antenna/9_eco.gds"
lib = { slow = "build/rta_antenna/final/rta_antenna_SS.lib", typical = "build/rta_antenna/final/rta_antenna_TT.lib", fast = "build/rta_antenna/final/rta_antenna_FF.lib" }

# Stitching feeds u_antenna0's scan_in pins from the ends of the top's own
# segments, where the RTL wires the top's scan_in ports. The partition's RTL
# reads no scan_in, and its own equivalence check proves its netlist equal to
# that RTL with scan_en at 0, so with scan_en at 0 nothing but its scan_out
# depends on those pins; they are held at 0 in both designs.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_antenna0/scan_in[0]" = 0, "u_antenna0/scan_in[1]" = 0, "u_antenna0/scan_in[2]" = 0, "u_antenna0/scan_in[3]" = 0, "u_antenna0/scan_in[4]" = 0, "u_antenna0/scan_in[5]" = 0, "u_antenna0/scan_in[6]" = 0, "u_antenna0/scan_in[7]" = 0, "u_antenna0/scan_in[8]" = 0, "u_antenna0/scan_in[9]" = 0, "u_antenna0/scan_in[10]" = 0, "u_antenna0/scan_in[11]" = 0, "u_antenna0/scan_in[12]" = 0, "u_antenna0/scan_in[13]" = 0, "u_antenna0/scan_in[14]" = 0, "u_antenna0/scan_in[15]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and wires scan_in straight to u_antenna0, whose scan_in pins then meet the top's segments; with scan_en at 0 the partition reads them only into its chains"

# Power over the peak phase, the last read-out, which no burst overlaps
[power]
workload = "test=workload,seed=1"
from_ns = "last_readout_start_ns"
to_ns = "last_readout_end_ns"
# The specification counts each SRAM at 3 mW accessed every cycle and 0.3 mW idle. Sign-off adds this figure to
# the 4.10 mW that the SRAM's Liberty charges at this clock whether or not it is accessed, and refuses a figure of
# zero or below, so every SRAM counts a little over 4.10 mW here, more than the specification's figure for any
# phase.
macro_mw.fakeram_256x128 = 0.001

# code that no input reaches
[[coverage.exclude]]
module = "rta_sine_rom"
text = ["default: value = 15'd0;"]
reason = "rta_sincos drives the index with a quarter-wave offset of 0 to 255 or with 256 less that offset, so no index above 256 reaches the default"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain's top segment ends on a DLLx1 lockup latch, so that u_antenna0, on a later shift phase in its own clock tree, takes its data from a latch"

# the AHB-Lite slave never answers with an error
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every address of the register map answers OKAY, and writes to read-only or unused words are ignored, as the interface document states"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[30]", "hwdata[31]"]
reason = "registers are 32-bit words accessed whole, so the byte address and the size are not decoded, htrans[1] alone tells a transfer from idle or busy, and no register field reaches bits 30 and 31 of the write data"

# crossings between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.apply_ack", "u_ahb_regs.apply_request", "u_ahb_regs.snapshot_ack", "u_ahb_regs.snapshot_request"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each through an rta_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.transfer_preset", "u_ahb_regs.transfer_trp", "u_ahb_regs.transfer_global"]
to = ["u_ahb_regs.trp_preset", "u_ahb_regs.trp_restart", "u_ahb_regs.copy_trp", "u_ahb_regs.copy_global"]
reason = "the shadow copy holds still while the request is high, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hold_trp", "u_ahb_regs.hold_global"]
to = ["u_ahb_regs.status_trp", "u_ahb_regs.status_global"]
reason = "the core loads its snapshot before it raises the acknowledge and holds it while the request stays high, and the bus side loads it only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage"]
reason = "the asynchronous core reset enters a three-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.fabric_reset_bus_n"]
reason = "the fabric reset, registered on hclk, enters a three-stage synchronizer on clk"

# The clock gate check binds to every ICG cell, which the design's own bench
# may not do, so it runs as a second bench of the top. It catches a gate that
# passes edges while its enable and scan_en are low, which no port shows.
[[extra_bench]]
top = "rta_tb"
files = ["tb/fakeram_256x128.sv", "model/rta_model_pkg.sv", "tb/rta_clock_gate_check.sv", "tb/rta_stimulus_pkg.sv", "tb/rta_tb.sv"]
plusargs = ["+test=powerup +seed=11"]

# The resynchronization runs, and the directed runs of an apply across a core
# reset, the status that a core reset keeps, bursts that follow at once, a
# main path kept across a window move, a snapshot at a window pulse, late
# last bins, pilots of zero, a path on an aliased bin, the bins of comb 1 and
# an apply inside a symbol, go in a bench of their own, since the design's
# bench holds twelve runs. The reset skew run forces two partitions' reset
# pins, which the mutant check's flattened top no longer has, so it runs in
# the partition's configuration only, on the same RTL.
[[extra_bench]]
top = "rta_tb"
files = ["tb/fakeram_256x128.sv", "model/rta_model_pkg.sv", "tb/rta_stimulus_pkg.sv", "tb/rta_tb.sv"]
plusargs = [
    "+test=lost_first +seed=14", "+test=reset_burst +seed=15",
    "+test=apply_reset +seed=16", "+test=status_reset +seed=17", "+test=burst_close +seed=18",
    "+test=kept_path +seed=19", "+test=snapshot_offset +seed=20",
    "+test=late_last +seed=21", "+test=silent_pilots +seed=22", "+test=aliased_bin +seed=23",
    "+test=comb_one +seed=24", "+test=apply_in_symbol +seed=25",
]

# The second bench holds twelve runs, so the run that places the earliest and
# latest main paths on sample boundaries in every bin goes in a third.
[[extra_bench]]
top = "rta_tb"
files = ["tb/fakeram_256x128.sv", "model/rta_model_pkg.sv", "tb/rta_stimulus_pkg.sv", "tb/rta_tb.sv"]
plusargs = ["+test=path_bins +seed=26"]
