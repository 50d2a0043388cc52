// Tracking pilot selection
module rta_pilot_extract
  import rta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // beat in the partition input register
  input  logic                  beat_write,
  input  logic                  beat_symbol_first,
  input  logic                  beat_symbol_last,
  input  logic [11:0]           beat_bin,
  input  logic [31:0]           beat_data,
  input  logic [11:0]           beat_symbol,

  // configuration as it stands at the first beat
  input  logic [NUM_TRP-1:0]    config_enable,
  input  logic [NUM_TRP*2-1:0]  config_comb,
  input  logic [NUM_TRP*2-1:0]  config_period,
  input  logic [NUM_TRP*8-1:0]  config_slot_offset,
  input  logic [NUM_TRP*14-1:0] config_symbol_mask,
  input  logic [NUM_TRP*10-1:0] config_band_first,
  input  logic [NUM_TRP*10-1:0] config_band_last,

  // pilot position in the input register
  output logic [NUM_TRP-1:0]    early,

  // select stage
  output logic [31:0]           pilot,
  output logic                  wrap,
  output logic                  burst_end,
  output logic [NUM_TRP-1:0]    position,
  output logic [NUM_TRP-1:0]    carrier,
  output logic [NUM_TRP-1:0]    used,
  output logic [NUM_TRP-1:0]    last,
  output logic [NUM_TRP-1:0]    word_end,
  output logic [NUM_TRP-1:0]    upper_end,
  output logic [NUM_TRP-1:0]    lower_end,
  output logic [NUM_TRP*10-1:0] index,

  // symbol decisions, valid from the second cycle after the first beat
  output logic [NUM_TRP-1:0]    active,
  output logic [NUM_TRP-1:0]    has_used
);

  localparam logic [9:0] LAST_PILOT = 10'(PILOTS - 1);

  logic        select_write;
  logic [11:0] select_bin;
  logic        start_next;
  logic [5:0]  slot;
  logic [3:0]  slot_symbol;

  // select register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_write <= 1'b0;
      burst_end    <= 1'b0;
      start_next   <= 1'b0;
    end else begin
      select_write <= beat_write;
      burst_end    <= beat_symbol_last;
      start_next   <= beat_symbol_first;
    end
  end

  always_ff @(posedge clk) begin
    select_bin <= beat_bin;
    pilot      <= beat_data;
  end

  assign wrap = select_bin[11:2] == 10'd511;

  // slot and symbol in the slot
  always_ff @(posedge clk) begin
    if (beat_symbol_first) begin
      slot        <= 6'(beat_symbol[8:0] / 9'd14);
      slot_symbol <= 4'(beat_symbol[8:0] % 9'd14);
    end
  end

  for (genvar t = 0; t < NUM_TRP; t++) begin : g_trp
    logic [1:0]  comb_in;
    logic [1:0]  comb_now;
    logic [9:0]  first_in;
    logic [9:0]  last_in;
    logic [9:0]  start_in;
    logic [9:0]  upper_last;
    logic [9:0]  lower_last;
    logic [2:0]  frame_in;
    logic [1:0]  comb;
    logic [9:0]  band_first;
    logic [9:0]  band_last;
    logic [9:0]  final_index;
    logic [9:0]  start_index;
    logic [7:0]  frame_slot;
    logic        enable;
    logic [7:0]  slot_offset;
    logic [13:0] symbol_mask;
    logic [9:0]  m;

    assign comb_in  = config_comb[2*t +: 2];
    assign first_in = config_band_first[10*t +: 10];
    assign last_in  = config_band_last[10*t +: 10];

    // The upper segment holds m0 to 818, the lower one 0 to m0 - 1, in that
    // order, so the last used pilot is in the lower segment if any is.
    assign start_in   = comb_in[1] ? 10'd409 : 10'd410;
    assign upper_last = (last_in > LAST_PILOT) ? LAST_PILOT : last_in;
    assign lower_last = (last_in < start_in) ? last_in : start_in - 10'd1;

    // keep what the symbol needs
    always_ff @(posedge clk) begin
      if (beat_symbol_first) begin
        comb        <= comb_in;
        band_first  <= first_in;
        band_last   <= last_in;
        start_index <= start_in;
        final_index <= (first_in < start_in) ? lower_last : upper_last;
        enable      <= config_enable[t];
        slot_offset <= config_slot_offset[8*t +: 8];
        symbol_mask <= config_symbol_mask[14*t +: 14];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_used[t] <= 1'b0;
      end else if (beat_symbol_first) begin
        has_used[t] <= first_in <= last_in && first_in <= LAST_PILOT;
      end
    end

    // frame part of the slot count, 20 * (f mod 2^period)
    assign frame_in = beat_symbol[11:9] & ~(3'b111 << config_period[2*t +: 2]);

    always_ff @(posedge clk) begin
      if (beat_symbol_first) begin
        frame_slot <= 8'(frame_in * 5'd20);
      end
    end

    // pilots in this symbol
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[t] <= 1'b0;
      end else if (start_next) begin
        active[t] <= enable && frame_slot + 8'(slot) == slot_offset && symbol_mask[slot_symbol];
      end
    end

    // position in the input register, with the comb of the first beat
    assign comb_now = beat_symbol_first ? comb_in : comb;
    assign early[t] = beat_write && beat_bin[1:0] == {~comb_now[1], comb_now[0]};

    // pilot m of this bin, k = -1638 + comb + 4m
    assign m = select_bin[11:2] + start_index;

    assign position[t]  = select_write && select_bin[1:0] == {~comb[1], comb[0]};
    assign carrier[t]   = position[t] && m <= LAST_PILOT;
    assign used[t]      = carrier[t] && m >= band_first && m <= band_last;
    assign last[t]      = used[t] && m == final_index;
    assign upper_end[t] = carrier[t] && m == LAST_PILOT;
    assign lower_end[t] = carrier[t] && m == start_index - 10'd1;
    assign word_end[t]  = carrier[t] && (m[1:0] == 2'd3 || m == LAST_PILOT || m == start_index - 10'd1);
    assign index[10*t +: 10] = m;
  end

endmodule
