// Symbol buffer
module rta_symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // free the held symbol unread
  input  logic        discard,

  // burst write, one bin per beat in bin order
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic [11:0] write_bin,
  output logic        write_guard,

  // read-out, one bin per advance
  input  logic        read_advance,
  output logic        read_available,
  output logic [31:0] read_data
);

  localparam int AHEAD = 4;

  // bin and word counters, the top bit is the symbol parity
  logic [12:0]  write_pointer;
  logic [10:0]  read_pointer;
  logic [10:0]  words_ready;
  logic [12:0]  guard_bin;
  logic [10:0]  guard_word;

  logic [95:0]  collect;
  logic         write_now;
  logic         read_issue;

  logic [3:0]   sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data [4];

  logic [1:0]   flight_valid;
  logic [1:0]   flight_sram [2];
  logic [127:0] landing;

  logic [127:0] ahead [AHEAD];
  logic [2:0]   ahead_count;
  logic [2:0]   ahead_reserved;
  logic [1:0]   lane;
  logic         pop;
  logic [2:0]   land_index;

  assign write_bin = write_pointer[11:0];

  // count the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 13'd1;
    end
  end

  // collect lanes 0 to 2, lane 3 goes straight to the SRAM
  always_ff @(posedge clk) begin
    if (write_valid) begin
      case (write_pointer[1:0])
        2'd0:    collect[31:0]  <= write_data;
        2'd1:    collect[63:32] <= write_data;
        2'd2:    collect[95:64] <= write_data;
        default: ;
      endcase
    end
  end

  // Check two bins ahead of the pointer: the beat in the input register and
  // one moving at the port may land before a lowered fft_ready is seen.
  assign guard_bin   = write_pointer + 13'd2;
  assign guard_word  = 11'(guard_bin >> 2);
  assign write_guard = (guard_word - read_pointer) >= 11'd1024;

  // arbitrate, a write never waits
  assign write_now   = write_valid & (write_pointer[1:0] == 2'd3);
  assign words_ready = write_pointer[12:2] - read_pointer;
  assign read_issue  = !write_now && (words_ready != 11'd0) && (ahead_reserved != 3'(AHEAD));

  // drive the four SRAMs
  assign sram_address    = write_now ? write_pointer[9:2] : read_pointer[7:0];
  assign sram_write_data = {write_data, collect};

  for (genvar s = 0; s < 4; s++) begin : g_sram
    assign sram_enable[s] = (write_now && write_pointer[11:10] == 2'(s))
                          | (read_issue && read_pointer[9:8] == 2'(s));

    rta_sram u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (sram_enable[s]),
      .write      (write_now),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[s])
    );
  end

  // A discard comes only with no read-out in progress, so the read-ahead
  // holds nothing but the discarded symbol's first words, and goes with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (discard) begin
      read_pointer <= write_pointer[12:2];
    end else if (read_issue) begin
      read_pointer <= read_pointer + 11'd1;
    end
  end

  // track reads in the SRAM and wrapper register
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_sram[0] <= read_pointer[9:8];
    flight_sram[1] <= flight_sram[0];
  end

  assign landing = sram_read_data[flight_sram[1]];

  // read-ahead queue, entry 0 is the head
  assign pop        = read_advance && lane == 2'd3;
  assign land_index = ahead_count - {2'd0, pop};

  // The head word moves down one bin at each advance, so the next bin is
  // always in its low 32 bits and read_data needs no lane select.
  always_ff @(posedge clk) begin
    if (flight_valid[1] && land_index == 3'd0) begin
      ahead[0] <= landing;
    end else if (pop) begin
      ahead[0] <= ahead[1];
    end else if (read_advance) begin
      ahead[0] <= {ahead[0][127:96], ahead[0][127:32]};
    end
  end

  for (genvar i = 1; i < AHEAD - 1; i++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (flight_valid[1] && land_index == 3'(i)) begin
        ahead[i] <= landing;
      end else if (pop) begin
        ahead[i] <= ahead[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[1] && land_index == 3'(AHEAD - 1)) begin
      ahead[AHEAD-1] <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      ahead_count    <= '0;
      ahead_reserved <= '0;
      lane           <= '0;
    end else begin
      ahead_count    <= ahead_count + {2'd0, flight_valid[1]} - {2'd0, pop};
      ahead_reserved <= ahead_reserved + {2'd0, read_issue} - {2'd0, pop};
      if (read_advance) begin
        lane <= lane + 2'd1;
      end
    end
  end

  assign read_available = ahead_count != 3'd0;
  assign read_data      = ahead[0][31:0];

endmodule
