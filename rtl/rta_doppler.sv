// Doppler estimator and pilot store
module rta_doppler
  import rta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // first beat and the values taken with it
  input  logic                 start,
  input  logic                 moved,
  input  logic [11:0]          symbol,
  input  logic                 restart,
  input  logic                 active,
  input  logic                 burst_end,

  // pilot positions inside the carrier, at the select stage
  input  logic                 carrier,
  input  logic                 used,
  input  logic [9:0]           index,
  input  logic                 word_end,
  input  logic                 upper_end,
  input  logic                 lower_end,
  input  logic [31:0]          pilot,

  // scrambling code of the pending pilot
  input  logic                 code_real,
  input  logic                 code_imag,

  output logic                 doppler_valid,
  output logic [63:0]          doppler_sum,
  output logic [SPACING_W-1:0] doppler_spacing
);

  localparam logic [7:0] FIRST_WORD = 8'd102;

  logic                     store_valid;
  logic                     emptied;
  logic [SYMBOL_W-1:0]      store_symbol;
  logic [SYMBOL_W-1:0]      symbol_now;
  logic signed [SYMBOL_W:0] symbol_gap;
  logic                     valid_at_start;
  logic [1:0]               opening;

  logic                     take_valid;
  logic                     take_wait;
  logic                     take_used;
  logic                     take_word_end;
  logic                     take_more;
  logic [1:0]               take_lane;
  logic [7:0]               take_word;
  logic [7:0]               take_next;
  logic [31:0]              take_pilot;

  logic signed [17:0]       real_by_first;
  logic signed [17:0]       imag_by_first;
  logic signed [17:0]       real_by_second;
  logic signed [17:0]       imag_by_second;
  logic signed [17:0]       descrambled_real;
  logic signed [17:0]       descrambled_imag;
  logic                     turn_valid;
  logic [31:0]              scaled;
  logic [31:0]              stored;
  logic [23:0]              stored_real_digits;
  logic [23:0]              stored_imag_digits;
  logic [23:0]              stored_real;
  logic [23:0]              stored_imag;
  logic [15:0]              left_first;
  logic [15:0]              left_second;

  logic                     merge_valid;
  logic                     merge_used;
  logic                     merge_word_end;
  logic                     merge_more;
  logic [1:0]               merge_lane;
  logic [7:0]               merge_word;
  logic [7:0]               merge_next;
  logic                     swap_valid;
  logic                     write_now;
  logic                     read_due;
  logic [7:0]               read_word;
  logic [127:0]             fresh;
  logic [3:0]               replaced;
  logic [127:0]             write_word_data;

  logic                     sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [127:0]             sram_read_data;

  logic [3:0]               adding;
  logic signed [16:0]       product;
  logic signed [31:0]       total_real;
  logic signed [31:0]       total_imag;

  // A symbol that moves the window empties the store at its first beat, so
  // that no pair spans the move. Its own pilots are stored as usual.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (restart || (start && moved)) begin
      store_valid <= 1'b0;
    end else if (burst_end && active && !emptied) begin
      store_valid <= 1'b1;
    end
  end

  // A restart after the first beat leaves the store empty through this
  // symbol's end, because its pilots were taken with the old settings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emptied <= 1'b0;
    end else if (start) begin
      emptied <= 1'b0;
    end else if (restart) begin
      emptied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_symbol <= '0;
    end else if (burst_end && active) begin
      store_symbol <= symbol_now;
    end
  end

  // absolute symbol a = 280 f + n and the spacing to the stored one
  always_ff @(posedge clk) begin
    if (start) begin
      symbol_now     <= 12'(symbol[11:9] * 9'd280) + {3'd0, symbol[8:0]};
      valid_at_start <= store_valid && !moved;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opening <= '0;
    end else begin
      opening <= {opening[0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (opening[0]) begin
      symbol_gap <= $signed({1'b0, symbol_now}) - $signed({1'b0, store_symbol});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doppler_valid <= 1'b0;
    end else if (opening[1]) begin
      doppler_valid <= valid_at_start && active;
    end
  end

  always_ff @(posedge clk) begin
    if (opening[1]) begin
      if (symbol_gap < 0) begin
        doppler_spacing <= 12'(symbol_gap + 13'sd2240);
      end else begin
        doppler_spacing <= 12'(symbol_gap);
      end
    end
  end

  // take the pilot from the select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid  <= 1'b0;
      take_wait   <= 1'b0;
      turn_valid  <= 1'b0;
      merge_valid <= 1'b0;
      swap_valid  <= 1'b0;
    end else begin
      take_valid  <= carrier;
      take_wait   <= take_valid;
      turn_valid  <= take_wait && active;
      merge_valid <= turn_valid;
      swap_valid  <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (carrier) begin
      take_used     <= used;
      take_word_end <= word_end;
      take_more     <= !lower_end;
      take_lane     <= index[1:0];
      take_word     <= index[9:2];
      take_next     <= upper_end ? 8'd0 : index[9:2] + 8'd1;
      take_pilot    <= pilot;
    end
  end

  // The code of a position is valid two cycles after its take, so the
  // pilot is descrambled and halved then, with the stored pilot read beside.
  // A negated part is inverted and its 1 joins the carry.
  assign real_by_first   = 18'($signed(take_pilot[15:0])) ^ {18{code_real}};
  assign imag_by_second  = 18'($signed(take_pilot[31:16])) ^ {18{code_imag}};
  assign imag_by_first   = 18'($signed(take_pilot[31:16])) ^ {18{code_real}};
  assign real_by_second  = 18'($signed(take_pilot[15:0])) ^ {18{!code_imag}};
  assign descrambled_real = real_by_first + imag_by_second + 18'({1'b0, code_real}) + 18'({1'b0, code_imag});
  assign descrambled_imag = imag_by_first + real_by_second + 18'({1'b0, code_real}) + 18'({1'b0, !code_imag});

  assign stored = sram_read_data[32*take_lane +: 32];

  rta_booth_encode u_stored_real (
    .value  (stored[15:0]),
    .digits (stored_real_digits)
  );

  rta_booth_encode u_stored_imag (
    .value  (stored[31:16]),
    .digits (stored_imag_digits)
  );

  always_ff @(posedge clk) begin
    if (turn_valid) begin
      scaled         <= {descrambled_imag[16:1], descrambled_real[16:1]};
      stored_real    <= stored_real_digits;
      stored_imag    <= stored_imag_digits;
      merge_used     <= take_used;
      merge_word_end <= take_word_end;
      merge_more     <= take_more;
      merge_lane     <= take_lane;
      merge_word     <= take_word;
      merge_next     <= take_next;
    end
  end

  // multiplicands: (dr, di) for the real pass, then (di, dr)
  always_ff @(posedge clk) begin
    if (turn_valid) begin
      left_first  <= descrambled_real[16:1];
      left_second <= descrambled_imag[16:1];
    end else if (merge_valid) begin
      left_first  <= scaled[31:16];
      left_second <= scaled[15:0];
    end
  end

  // conj(e) * d, real part then imaginary part
  rta_product_pair u_product (
    .clk          (clk),
    .left_first   (left_first),
    .right_first  (stored_real),
    .left_second  (left_second),
    .right_second (stored_imag),
    .subtract     (swap_valid),
    .result       (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adding <= '0;
    end else begin
      adding <= {adding[2:0], merge_valid && merge_used && doppler_valid};
    end
  end

  // The real and imaginary sums each add in two halves with a registered
  // carry between them, so each is exact from the second cycle after its
  // last add. The top takes them only with profile_valid, which comes no
  // earlier than that cycle, because the correlators close the same last
  // pilot through stall-free pipelines one cycle longer than this unit's.
  rta_split_accumulator #(
    .WIDTH     (32),
    .LOW_WIDTH (16)
  ) u_total_real (
    .clk    (clk),
    .clear  (start),
    .add    (adding[2]),
    .addend (32'(product)),
    .sum    (total_real)
  );

  rta_split_accumulator #(
    .WIDTH     (32),
    .LOW_WIDTH (16)
  ) u_total_imag (
    .clk    (clk),
    .clear  (start),
    .add    (adding[3]),
    .addend (32'(product)),
    .sum    (total_imag)
  );

  assign doppler_sum = {total_imag, total_real};

  // Replace the used lanes and keep the others. Write each lane under a
  // constant index, because a write at 32*merge_lane leaves an out-of-range
  // part-select in a written netlist, which the simulator reads as zero.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (merge_valid && merge_used && merge_lane == 2'(lane)) begin
        fresh[32*lane +: 32] <= scaled;
      end
    end
  end

  assign write_now = merge_valid && merge_word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replaced <= '0;
    end else if (write_now) begin
      replaced <= '0;
    end else if (merge_valid && merge_used) begin
      replaced[merge_lane] <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge
    always_comb begin
      if (merge_used && merge_lane == 2'(lane)) begin
        write_word_data[32*lane +: 32] = scaled;
      end else if (replaced[lane]) begin
        write_word_data[32*lane +: 32] = fresh[32*lane +: 32];
      end else begin
        write_word_data[32*lane +: 32] = sram_read_data[32*lane +: 32];
      end
    end
  end

  // write the word back, then fetch the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_due <= 1'b0;
    end else begin
      read_due <= write_now && merge_more;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      read_word <= merge_next;
    end
  end

  // The first word is read at every symbol, before the pilots are known.
  always_comb begin
    sram_enable  = 1'b0;
    sram_write   = 1'b0;
    sram_address = FIRST_WORD;
    if (opening[0]) begin
      sram_enable = 1'b1;
    end else if (write_now) begin
      sram_enable  = 1'b1;
      sram_write   = 1'b1;
      sram_address = merge_word;
    end else if (read_due) begin
      sram_enable  = 1'b1;
      sram_address = read_word;
    end
  end

  rta_sram u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word_data),
    .read_data  (sram_read_data)
  );

endmodule
