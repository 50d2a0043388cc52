rtl/rta_pkg.sv
rtl/rta_ahb_regs.sv
rtl/rta_antenna.sv
rtl/rta_antenna_control.sv
rtl/rta_booth_encode.sv
rtl/rta_channel.sv
rtl/rta_channel_held.sv
rtl/rta_clock_gate.sv
rtl/rta_clock_mux.sv
rtl/rta_clock_reset.sv
rtl/rta_combine.sv
rtl/rta_correlator.sv
rtl/rta_derotator.sv
rtl/rta_doppler.sv
rtl/rta_gold_sequence.sv
rtl/rta_loop_filter.sv
rtl/rta_pilot_extract.sv
rtl/rta_prefix_adder.sv
rtl/rta_product_pair.sv
rtl/rta_ramp_store.sv
rtl/rta_ramp_writer.sv
rtl/rta_sequencer.sv
rtl/rta_sincos.sv
rtl/rta_sine_rom.sv
rtl/rta_split_accumulator.sv
rtl/rta_sram.sv
rtl/rta_symbol_buffer.sv
rtl/rta_sync.sv
rtl/rta_top.sv
rtl/rta_window.sv
tb/fakeram_256x128.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
model/rta_model_pkg.sv
tb/rta_clock_gate_check.sv
tb/rta_stimulus_pkg.sv
tb/rta_tb.sv
