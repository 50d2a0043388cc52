{
 "top": "rta_antenna",
 "files": [
  "rtl/rta_pkg.sv",
  "rtl/rta_antenna.sv",
  "rtl/rta_antenna_control.sv",
  "rtl/rta_booth_encode.sv",
  "rtl/rta_correlator.sv",
  "rtl/rta_derotator.sv",
  "rtl/rta_doppler.sv",
  "rtl/rta_gold_sequence.sv",
  "rtl/rta_pilot_extract.sv",
  "rtl/rta_product_pair.sv",
  "rtl/rta_sincos.sv",
  "rtl/rta_sine_rom.sv",
  "rtl/rta_sram.sv",
  "rtl/rta_symbol_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.678168,
   "target_ns": 0.678168
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rta_tb",
  "files": [
   "rtl/rta_ahb_regs.sv",
   "rtl/rta_channel.sv",
   "rtl/rta_channel_held.sv",
   "rtl/rta_clock_gate.sv",
   "rtl/rta_clock_mux.sv",
   "rtl/rta_clock_reset.sv",
   "rtl/rta_combine.sv",
   "rtl/rta_loop_filter.sv",
   "rtl/rta_ramp_store.sv",
   "rtl/rta_ramp_writer.sv",
   "rtl/rta_sequencer.sv",
   "rtl/rta_sync.sv",
   "rtl/rta_top.sv",
   "rtl/rta_window.sv",
   "tb/fakeram_256x128.sv",
   "model/rta_model_pkg.sv",
   "tb/rta_stimulus_pkg.sv",
   "tb/rta_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_antenna0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=reset_core +seed=2",
   "+test=reset_fabric +seed=3",
   "+test=stalls +seed=4",
   "+test=long_stall +seed=5",
   "+test=fractional +seed=6",
   "+test=window_move +seed=7",
   "+test=pilot_period +seed=8",
   "+test=doppler_spacing +seed=9",
   "+test=hold +seed=10",
   "+test=powerup +seed=11",
   "+test=narrow_band +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rta_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rta_antenna/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}