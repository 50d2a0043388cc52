// Derotator and output queue
module rta_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  // paired bin and ramp value
  input  logic        sample_valid,
  input  logic        sample_last,
  input  logic [31:0] sample,
  input  logic [31:0] ramp,

  // stream
  output logic [31:0] aligned_data,
  output logic        aligned_valid,
  output logic        aligned_last,
  input  logic        aligned_ready,

  output logic        queue_low
);

  localparam int DEPTH = 15;

  // The imaginary part reaches 2^31 + 16384 when all four factors are -32768,
  // so the sums are kept in 33 bits.
  localparam int WIDTH = 33;

  // products 0 to 3: xI*rc, xQ*rs, xI*rs, xQ*rc
  logic [15:0]        factor_x [4];
  logic [15:0]        factor_r [4];

  logic [2:0]         stage_valid;
  logic [2:0]         stage_last;

  // Carry bits that the trees leave at zero have no register: bits 1, 3
  // and 5 of a product, 1 of the real part, 1 and 2 of the imaginary part.
  logic [WIDTH-1:0]   product_sum   [4];
  logic [WIDTH-1:6]   product_carry [4];
  logic [1:0]         product_carry_low [4];
  logic [WIDTH-1:0]   real_sum;
  logic [WIDTH-1:2]   real_carry;
  logic [WIDTH-1:0]   imag_sum;
  logic [WIDTH-1:3]   imag_carry;
  logic [WIDTH-1:0]   product_carry_row [4];
  logic signed [17:0] real_round;
  logic signed [17:0] imag_round;
  logic        [15:0] real_out;
  logic        [15:0] imag_out;
  logic        [32:0] incoming;
  logic               incoming_valid;

  logic [32:0]        entry [DEPTH];
  logic [32:0]        entry_head;
  logic [3:0]         write_index;
  logic [3:0]         read_index;
  logic [3:0]         entry_count;
  logic               load_out;
  logic               has_word;
  logic               take_entry;
  logic [3:0]         count_kept;
  logic [3:0]         count_taken;
  logic               queue_full;

  // carry-save adder, the carry starts at bit 1
  function automatic logic [2*WIDTH-2:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                                   logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-2:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
          | (a[WIDTH-2:0] & c[WIDTH-2:0])
          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {carry, sum};
  endfunction

  // radix-4 Booth row before its shift, inverted when negative
  function automatic logic [WIDTH-1:0] booth_row(logic [15:0] x, logic [2:0] digit);
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    one       = digit[0] ^ digit[1];
    two       = (digit == 3'b011) || (digit == 3'b100);
    negative  = digit[2];
    magnitude = '0;
    if (one) begin
      magnitude = {x[15], x};
    end else if (two) begin
      magnitude = {x, 1'b0};
    end
    magnitude = magnitude ^ {17{negative}};
    return {{(WIDTH-17){magnitude[16]}}, magnitude};
  endfunction

  assign factor_x[0] = sample[15:0];
  assign factor_x[1] = sample[31:16];
  assign factor_x[2] = sample[15:0];
  assign factor_x[3] = sample[31:16];
  assign factor_r[0] = ramp[15:0];
  assign factor_r[1] = ramp[31:16];
  assign factor_r[2] = ramp[31:16];
  assign factor_r[3] = ramp[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[1:0], sample_last};
  end

  // stage 1, Booth rows on the ramp value reduced to two rows
  for (genvar p = 0; p < 4; p++) begin : g_product
    logic [16:0] digits;
    logic [WIDTH-1:0] row [9];
    logic [WIDTH-1:0] sum1   [3];
    logic [WIDTH-1:1] carry1 [3];
    logic [WIDTH-1:0] sum2   [2];
    logic [WIDTH-1:1] carry2 [2];
    logic [WIDTH-1:0] sum3;
    logic [WIDTH-1:1] carry3;
    logic [WIDTH-1:0] sum4;
    logic [WIDTH-1:1] carry4;

    assign digits = {factor_r[p], 1'b0};

    // eight rows and the increments of the negative ones
    for (genvar i = 0; i < 8; i++) begin : g_row
      assign row[i]        = booth_row(factor_x[p], digits[2*i +: 3]) << (2 * i);
      assign row[8][2*i]   = digits[2*i+2];
      assign row[8][2*i+1] = 1'b0;
    end
    assign row[8][WIDTH-1:16] = '0;

    // reduce nine rows to two
    assign {carry1[0], sum1[0]} = compress(row[0], row[1], row[2]);
    assign {carry1[1], sum1[1]} = compress(row[3], row[4], row[5]);
    assign {carry1[2], sum1[2]} = compress(row[6], row[7], row[8]);
    assign {carry2[0], sum2[0]} = compress(sum1[0], {carry1[0], 1'b0}, sum1[1]);
    assign {carry2[1], sum2[1]} = compress({carry1[1], 1'b0}, sum1[2], {carry1[2], 1'b0});
    assign {carry3, sum3}       = compress(sum2[0], {carry2[0], 1'b0}, sum2[1]);
    assign {carry4, sum4}       = compress(sum3, {carry3, 1'b0}, {carry2[1], 1'b0});

    always_ff @(posedge clk) begin
      product_sum[p]       <= sum4;
      product_carry[p]     <= carry4[WIDTH-1:6];
      product_carry_low[p] <= {carry4[4], carry4[2]};
    end

    assign product_carry_row[p] = {product_carry[p], 1'b0, product_carry_low[p][1], 1'b0,
                                   product_carry_low[p][0], 2'b00};
  end

  // stage 2, both parts in carry-save form
  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] sum_a;
    logic [WIDTH-1:1] carry_a;
    logic [WIDTH-1:0] sum_b;
    logic [WIDTH-1:1] carry_b;
    logic [WIDTH-1:0] sum_c;
    logic [WIDTH-1:1] carry_c;

    // The subtrahend's rows are inverted, so 2 is added with the rounding
    // constant.
    {carry_a, sum_a} = compress(product_sum[0], product_carry_row[0], ~product_sum[1]);
    {carry_b, sum_b} = compress(sum_a, {carry_a, 1'b0}, ~product_carry_row[1]);
    {carry_c, sum_c} = compress(sum_b, {carry_b, 1'b0}, WIDTH'(16386));
    real_sum   <= sum_c;
    real_carry <= carry_c[WIDTH-1:2];

    {carry_a, sum_a} = compress(product_sum[2], product_carry_row[2], product_sum[3]);
    {carry_b, sum_b} = compress(sum_a, {carry_a, 1'b0}, product_carry_row[3]);
    {carry_c, sum_c} = compress(sum_b, {carry_b, 1'b0}, WIDTH'(16384));
    imag_sum   <= sum_c;
    imag_carry <= carry_c[WIDTH-1:3];
  end

  // stage 3, add and round
  always_ff @(posedge clk) begin
    real_round <= 18'((real_sum + {real_carry, 2'b00}) >> 15);
    imag_round <= 18'((imag_sum + {imag_carry, 3'b000}) >> 15);
  end

  // saturate into the queue
  always_comb begin
    real_out = real_round[15:0];
    if (real_round > 18'sd32767) begin
      real_out = 16'h7fff;
    end else if (real_round < -18'sd32768) begin
      real_out = 16'h8000;
    end
  end

  always_comb begin
    imag_out = imag_round[15:0];
    if (imag_round > 18'sd32767) begin
      imag_out = 16'h7fff;
    end else if (imag_round < -18'sd32768) begin
      imag_out = 16'h8000;
    end
  end

  // Gate the last flag with the stage valid, because stage_last has no reset
  // and is unknown until the first read-out.
  assign incoming       = {stage_last[2] && stage_valid[2], imag_out, real_out};
  assign incoming_valid = stage_valid[2];

  // Every word is written into the array, also when it goes straight to the
  // output register, so that aligned_ready never reaches the array enables.
  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      entry[write_index] <= incoming;
    end
  end

  // read the oldest entry
  always_comb begin
    entry_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_head = entry_head | ({33{read_index == 4'(i)}} & entry[i]);
    end
  end

  // output register, moved by aligned_ready in the same cycle
  assign load_out   = !aligned_valid || aligned_ready;
  assign has_word   = entry_count != 4'd0 || incoming_valid;
  assign take_entry = load_out && has_word;

  // Both counts come from registers, so aligned_ready only selects.
  assign count_kept  = entry_count + {3'd0, incoming_valid};
  assign count_taken = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (load_out) begin
      if (entry_count != 4'd0) begin
        aligned_data <= entry_head[31:0];
      end else begin
        aligned_data <= incoming[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_last <= 1'b0;
    end else if (load_out) begin
      if (entry_count != 4'd0) begin
        aligned_last <= entry_head[32];
      end else begin
        aligned_last <= incoming[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      write_index   <= '0;
      read_index    <= '0;
      entry_count   <= '0;
    end else begin
      if (load_out) begin
        aligned_valid <= has_word;
      end
      if (incoming_valid) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (take_entry) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      entry_count <= take_entry ? count_taken : count_kept;
    end
  end

  // Flag four or more words from the count after this cycle's write, before
  // any read, so that the hold register reflects the current occupancy.
  assign queue_low = (5'(entry_count) + {4'd0, aligned_valid} + {4'd0, incoming_valid}) >= 5'd4;

  // no write into a full queue
  assign queue_full = aligned_valid && entry_count == 4'(DEPTH);

  // Check only once a reset has reached the unit and ended, since the
  // registers, the reset pin's own register among them, hold arbitrary start
  // values until the first reset.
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
      assert (!(incoming_valid && queue_full))
        else $error("derotator queue written while full");
    end
  end
`endif

endmodule
