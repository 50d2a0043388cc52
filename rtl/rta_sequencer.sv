// Symbol sequencer
module rta_sequencer
  import rta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // antenna 0 at the top port
  input  logic                  fft_valid,
  input  logic                  fft_ready,
  input  logic                  fft_first,
  input  logic [NUM_TRP*16-1:0] port_center,
  output logic [NUM_TRP*16-1:0] symbol_center,

  // partitions after the channel registers
  input  logic [NUM_ANT-1:0]    burst_done,
  input  logic [NUM_ANT-1:0]    readout_hold,

  // pending profiles that carry different symbols
  input  logic                  mismatch,
  input  logic [NUM_ANT-1:0]    older,

  // settle the held symbols
  output logic                  symbol_release,
  output logic [NUM_ANT-1:0]    symbol_discard,
  output logic                  discard_issue,

  // loop update of a symbol
  input  logic                  loop_request,
  output logic                  loop_start,
  input  logic                  loop_done,

  // ramp writer
  output logic                  ramp_start,
  input  logic                  ramp_written,

  // ramp store
  output logic                  read_advance,
  input  logic                  readout_done,

  // snapshot counters
  input  logic                  offset_issue,
  output logic [15:0]           symbols_accepted,
  output logic [15:0]           offsets_issued,
  output logic [15:0]           discards
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_READ,
    STATE_DRAIN
  } state_t;

  state_t                state;
  logic                  beat;
  logic                  first;
  logic [NUM_TRP*16-1:0] center;
  logic                  symbol_open;
  logic                  symbol_begin;
  logic [11:0]           beat_count;
  logic [NUM_ANT-1:0]    burst_seen;
  logic [NUM_ANT-1:0]    burst_now;
  logic                  loop_finished;
  logic                  loop_waiting;
  logic [1:0]            symbols_waiting;
  logic                  release_now;
  logic                  quiet;
  logic                  discard_now;
  logic                  start_write;
  logic                  hold_seen;
  logic [11:0]           read_count;

  // Register antenna 0's handshake and the centre beside it first, because
  // the port sits on the west edge, far from the centre slab.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= fft_valid && fft_ready;
    end
  end

  always_ff @(posedge clk) begin
    first  <= fft_first;
    center <= port_center;
  end

  // follow antenna 0's symbol as the partition does
  assign symbol_begin = beat && first && !symbol_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      beat_count  <= '0;
    end else if (symbol_begin) begin
      symbol_open <= 1'b1;
      beat_count  <= 12'd1;
    end else if (beat && symbol_open) begin
      beat_count <= beat_count + 12'd1;
      if (beat_count == 12'(NUM_BINS_FFT - 1)) begin
        symbol_open <= 1'b0;
      end
    end
  end

  // The partitions take their centres from the channel output in the cycle
  // of the opening beat, so the copy for the window is taken there too.
  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      symbol_center <= center;
    end
  end

  // Release the held symbols once they are combined, their loop update is
  // done and every partition has sent burst_done since it last settled.
  assign burst_now   = burst_seen | burst_done;
  assign release_now = (loop_finished || loop_done) && &burst_now;

  // A discard waits for the bursts it covers and for the ramp store to go
  // quiet, because the partitions drop their read-ahead with the symbol.
  assign quiet       = state == STATE_IDLE && symbols_waiting == '0;
  assign discard_now = mismatch && quiet && !discard_issue && &(burst_seen | ~older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_seen    <= '0;
      loop_finished <= 1'b0;
    end else begin
      burst_seen    <= burst_now & ~{NUM_ANT{release_now}} & ~symbol_discard;
      loop_finished <= (loop_finished || loop_done) && !release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_release <= 1'b0;
      symbol_discard <= '0;
      discard_issue  <= 1'b0;
    end else begin
      symbol_release <= release_now;
      symbol_discard <= {NUM_ANT{discard_now}} & older;
      discard_issue  <= discard_now;
    end
  end

  // Start a loop update only once the ramp write of every released symbol
  // has started, since the ramp writer takes the centres and phases then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_waiting <= 1'b0;
      loop_start   <= 1'b0;
    end else begin
      loop_waiting <= (loop_waiting || loop_request) && symbols_waiting != '0;
      loop_start   <= (loop_waiting || loop_request) && symbols_waiting == '0;
    end
  end

  // queue released symbols for the ramp writer
  assign start_write = state == STATE_IDLE && symbols_waiting != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_waiting <= '0;
    end else begin
      symbols_waiting <= symbols_waiting + 2'(symbol_release) - 2'(start_write);
    end
  end

  // register the hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
    end else begin
      hold_seen <= |readout_hold;
    end
  end

  assign read_advance = state == STATE_READ && !hold_seen;

  // step the symbol timeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      ramp_start <= 1'b0;
      read_count <= '0;
    end else begin
      ramp_start <= start_write;
      if (read_advance) begin
        read_count <= read_count + 12'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start_write) begin
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          if (ramp_written) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_advance && read_count == 12'(NUM_BINS_FFT - 1)) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (readout_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // count released symbols, offsets and discards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_accepted <= '0;
      offsets_issued   <= '0;
      discards         <= '0;
    end else begin
      symbols_accepted <= symbols_accepted + 16'(symbol_release);
      offsets_issued   <= offsets_issued + 16'(offset_issue);
      if (discard_issue && discards != 16'hFFFF) begin
        discards <= discards + 16'd1;
      end
    end
  end

endmodule
