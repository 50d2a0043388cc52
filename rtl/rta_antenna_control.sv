// Partition symbol and read-out control
module rta_antenna_control
  import rta_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_pin_n,

  // accepted beat from the partition input register
  input  logic               beat_valid,
  input  logic               beat_first,
  output logic               fft_ready,

  // symbol state for the burst units
  output logic               beat_write,
  output logic               beat_symbol_first,
  output logic               beat_symbol_last,
  output logic               burst_done,

  // settling of the held symbol by the top
  input  logic               symbol_release,
  input  logic               symbol_discard,

  // symbol buffer
  input  logic [11:0]        write_bin,
  input  logic               write_guard,
  input  logic               read_available,
  output logic               read_advance,

  // ramp broadcast from the partition input register
  input  logic               ramp_valid,
  input  logic               ramp_last,
  output logic               readout_hold,

  // derotators
  output logic               sample_valid,
  output logic               sample_last,
  input  logic [NUM_TRP-1:0] queue_low
);

  logic symbol_open;
  logic held;
  logic last_possible;
  logic holding;

  // open on fft_first, close after bin 4095
  assign beat_symbol_first = beat_valid && !symbol_open && beat_first;
  assign beat_write        = beat_valid && (symbol_open || beat_first);
  assign beat_symbol_last  = beat_write && write_bin == 12'(NUM_BINS_FFT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
    end else if (beat_symbol_first) begin
      symbol_open <= 1'b1;
    end else if (beat_symbol_last) begin
      symbol_open <= 1'b0;
    end
  end

  // hold a complete symbol until the top releases or discards it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (beat_symbol_last) begin
      held <= 1'b1;
    end else if (symbol_release || symbol_discard) begin
      held <= 1'b0;
    end
  end

  // Bin 4095 may be moving at the port whenever bins 0 to 4094 are in and
  // fft_ready is high, and the hold can only start a cycle later, so
  // fft_ready drops for the next cycle in any case.
  assign last_possible = fft_ready
                      && &write_bin[11:1]
                      && ((beat_write && !write_bin[0]) || (!beat_valid && symbol_open && write_bin[0]));
  assign holding = (held && !symbol_release && !symbol_discard) || beat_symbol_last || last_possible;

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_ready    <= 1'b0;
      burst_done   <= 1'b0;
      readout_hold <= 1'b0;
    end else begin
      fft_ready    <= !write_guard && !holding;
      burst_done   <= beat_symbol_last;
      readout_hold <= |queue_low;
    end
  end

  // pair each ramp word with the next buffered bin
  assign sample_valid = ramp_valid && read_available;
  assign sample_last  = ramp_last;
  assign read_advance = sample_valid;

  // Every ramp word finds a buffered bin. Check only once a reset has
  // reached the unit and ended, since the registers, the reset pin's own
  // register among them, hold arbitrary start values until the first reset.
`ifndef SYNTHESIS
  // The port reset reaches the unit through seven registers: three of the
  // synchronizer, the core reset, the shared and the control channel stage,
  // and the unit's own reset register. Their start values can pulse the
  // unit's reset low for a cycle before the port reset arrives, so a reset
  // counts only once it has stayed low for more than seven cycles.
  localparam int RESET_PIPELINE_STAGES = 7;
  bit reset_seen = 1'b0;
  int unsigned reset_low_cycles = 0;

  always_ff @(posedge clk) begin
    if (!reset_pin_n || !rst_n) begin
      if (reset_low_cycles < RESET_PIPELINE_STAGES + 1) begin
        reset_low_cycles <= reset_low_cycles + 1;
      end
      if (reset_low_cycles >= RESET_PIPELINE_STAGES) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_low_cycles <= 0;
    end
    if (reset_seen && reset_pin_n && rst_n) begin
      assert (!(ramp_valid && !read_available))
        else $error("ramp word with no buffered bin");
    end
  end
`endif

endmodule
