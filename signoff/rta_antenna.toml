# Chaconne-RTA antenna partition
include = "signoff/rta_antenna.limits.toml"
design = "designs/rta_antenna.json"
patience = 3

[files]
synth = "build/rta_antenna/1_synth.v"
def = "build/rta_antenna/9_eco.def"
gds = "build/rta_antenna/9_eco.gds"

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
input_ns = [-0.025, 0.37]
output_ns = [-0.045, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# channel-estimation streams on the die's east edge
[[timing.port]]
name = ["aligned_*"]
modes = ["func"]
input_ns = [-0.015, 0.33]
output_ns = [-0.045, 0.39]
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
# The specification counts each SRAM at 3 mW accessed every cycle and 0.3 mW idle. Sign-off adds this figure to
# the 4.10 mW that the SRAM's Liberty charges at this clock whether or not it is accessed, and refuses a figure of
# zero or below, so every SRAM counts a little over 4.10 mW here, more than the specification's figure for any
# phase.
macro_mw.fakeram_256x128 = 0.001

# The reset skew run forces two partitions' reset pins, which the design's own
# bench may not do, so the resynchronization runs go in a bench of their own
# that adds rta_reset_skew. lost_first and reset_burst need no force, and
# neither do apply_reset and burst_close, which time the partitions' first
# beat after a core reset and after the previous burst, nor kept_path and
# snapshot_offset, which move the partitions' bins with the window and reset
# the core between symbols, nor late_last, silent_pilots, aliased_bin and
# comb_one, which hold back the last bins of a burst and send pilots that
# leave the correlators' bins at zero or near level, nor apply_in_symbol,
# which changes a comb with an apply inside a symbol.
[[extra_bench]]
top = "rta_tb"
files = [
    "rtl/rta_ahb_regs.sv", "rtl/rta_channel.sv", "rtl/rta_channel_held.sv", "rtl/rta_clock_gate.sv",
    "rtl/rta_clock_mux.sv", "rtl/rta_clock_reset.sv", "rtl/rta_combine.sv", "rtl/rta_loop_filter.sv",
    "rtl/rta_ramp_store.sv", "rtl/rta_ramp_writer.sv", "rtl/rta_sequencer.sv", "rtl/rta_sync.sv",
    "rtl/rta_top.sv", "rtl/rta_window.sv",
    "tb/fakeram_256x128.sv", "model/rta_model_pkg.sv", "tb/rta_stimulus_pkg.sv", "tb/rta_tb.sv", "tb/rta_reset_skew.sv",
]
plusargs = [
    "+test=reset_skew +seed=13", "+test=lost_first +seed=14", "+test=reset_burst +seed=15",
    "+test=apply_reset +seed=16", "+test=burst_close +seed=18",
    "+test=kept_path +seed=19", "+test=snapshot_offset +seed=20",
    "+test=late_last +seed=21", "+test=silent_pilots +seed=22", "+test=aliased_bin +seed=23",
    "+test=comb_one +seed=24", "+test=apply_in_symbol +seed=25",
]

# code that no input reaches
[[coverage.exclude]]
module = "rta_sine_rom"
text = ["default: value = 15'd0;"]
reason = "rta_sincos drives the index with a quarter-wave offset of 0 to 255 or with 256 less that offset, so no index above 256 reaches the default"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends on a DLLx1 lockup latch, so that the next segment, on a later shift phase, takes its data from a latch"

# inputs that the two-TRP build does not read
[[allow]]
what = "unread_input"
names = [
    "config_window_shift[12]", "config_window_shift[13]", "config_window_shift[14]", "config_window_shift[15]",
    "ramp_data[64]", "ramp_data[65]", "ramp_data[66]", "ramp_data[67]", "ramp_data[68]", "ramp_data[69]", "ramp_data[70]", "ramp_data[71]",
    "ramp_data[72]", "ramp_data[73]", "ramp_data[74]", "ramp_data[75]", "ramp_data[76]", "ramp_data[77]", "ramp_data[78]", "ramp_data[79]",
    "ramp_data[80]", "ramp_data[81]", "ramp_data[82]", "ramp_data[83]", "ramp_data[84]", "ramp_data[85]", "ramp_data[86]", "ramp_data[87]",
    "ramp_data[88]", "ramp_data[89]", "ramp_data[90]", "ramp_data[91]", "ramp_data[92]", "ramp_data[93]", "ramp_data[94]", "ramp_data[95]",
    "ramp_data[96]", "ramp_data[97]", "ramp_data[98]", "ramp_data[99]", "ramp_data[100]", "ramp_data[101]", "ramp_data[102]", "ramp_data[103]",
    "ramp_data[104]", "ramp_data[105]", "ramp_data[106]", "ramp_data[107]", "ramp_data[108]", "ramp_data[109]", "ramp_data[110]", "ramp_data[111]",
    "ramp_data[112]", "ramp_data[113]", "ramp_data[114]", "ramp_data[115]", "ramp_data[116]", "ramp_data[117]", "ramp_data[118]", "ramp_data[119]",
    "ramp_data[120]", "ramp_data[121]", "ramp_data[122]", "ramp_data[123]", "ramp_data[124]", "ramp_data[125]", "ramp_data[126]", "ramp_data[127]",
]
reason = "at NUM_TRP = 2 the ramp word carries its two TRPs in bits 0 to 63, the upper half being the room for four, and the window offset moves delays by at most 2,048 samples, which its low 12 bits hold"

# carry-save registers that synthesis restructured
[[retimed]]
registers = [
    "g_stream*.u_derotator.product_sum*", "g_stream*.u_derotator.product_carry*",
    "g_stream*.u_derotator.real_sum*", "g_stream*.u_derotator.real_carry*",
    "g_stream*.u_derotator.imag_sum*", "g_stream*.u_derotator.imag_carry*",
]
reason = "synthesis re-forms the derotator's carry-save sum and carry registers, which the register-by-register check cannot pair; the equivalence check of the routed netlist against the RTL (make equivalence) proves them"
