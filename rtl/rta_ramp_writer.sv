// Ramp writer
module rta_ramp_writer
  import rta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [NUM_TRP*16-1:0] center,
  input  logic [NUM_TRP*16-1:0] phase,
  output logic                  write_enable,
  output logic [11:0]           write_address,
  output logic [127:0]          write_data,
  output logic                  done
);

  logic               busy;
  logic [11:0]        bin;
  logic               last_bin;
  logic [15:0]        step [NUM_TRP];
  logic [15:0]        angle [NUM_TRP];
  logic               fold;
  logic [1:0]         busy_delay;
  logic [1:0]         last_delay;
  logic signed [15:0] cosine [NUM_TRP];
  logic signed [15:0] sine [NUM_TRP];

  assign last_bin = bin == 12'd4095;

  // count the bins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (last_bin) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      bin <= '0;
    end else if (busy) begin
      bin <= bin + 12'd1;
    end
  end

  // Bin 2048 is k = -2048, so the phase steps back by 4096 * center there,
  // which changes only its top four bits.
  assign fold = bin == 12'd2047;

  // step each TRP's phase, (k * center - phase) mod 65536
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TRP; t++) begin
      if (start && !busy) begin
        step[t] <= center[16*t +: 16];
        angle[t] <= -phase[16*t +: 16];
      end else if (busy) begin
        angle[t] <= angle[t] + step[t] - {{4{fold}} & step[t][3:0], 12'd0};
      end
    end
  end

  // look up the phasors
  for (genvar t = 0; t < NUM_TRP; t++) begin : g_phasor
    rta_sincos u_sincos (
      .clk    (clk),
      .phase  (angle[t]),
      .cosine (cosine[t]),
      .sine   (sine[t])
    );
  end

  // align the write port with the phasor latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_delay <= '0;
      last_delay <= '0;
    end else begin
      busy_delay <= {busy_delay[0], busy};
      last_delay <= {last_delay[0], busy & last_bin};
    end
  end

  assign write_enable = busy_delay[1];
  assign done = last_delay[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (start && !busy) begin
      write_address <= '0;
    end else if (write_enable) begin
      write_address <= write_address + 12'd1;
    end
  end

  // pack the word, leaving absent TRPs at zero
  always_comb begin
    write_data = '0;
    for (int t = 0; t < NUM_TRP; t++) begin
      write_data[32*t +: 16] = cosine[t];
      write_data[32*t+16 +: 16] = sine[t];
    end
  end

endmodule
