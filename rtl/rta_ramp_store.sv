// Ramp store and broadcast
module rta_ramp_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // write port from the ramp writer
  input  logic         write_enable,
  input  logic [11:0]  write_address,
  input  logic [127:0] write_data,

  // read-out
  input  logic         read_advance,
  output logic [127:0] ramp_data,
  output logic         ramp_valid,
  output logic         ramp_last,
  output logic         readout_done
);

  localparam int BANKS = 16;

  logic [11:0]  read_address;
  logic [7:0]   bank_address;
  logic [BANKS-1:0] bank_enable;
  logic [127:0] bank_data [BANKS];
  logic [1:0]   read_delay;
  logic [1:0]   last_delay;
  logic [3:0]   bank_delay [2];

  // advance the read address in bin order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (read_advance && !write_enable) begin
      read_address <= read_address + 12'd1;
    end
  end

  // select one bank per 256 bins, a write taking the port
  assign bank_address = write_enable ? write_address[7:0] : read_address[7:0];

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      if (write_enable) begin
        bank_enable[i] = write_address[11:8] == 4'(i);
      end else begin
        bank_enable[i] = read_advance && read_address[11:8] == 4'(i);
      end
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    rta_sram u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[i]),
      .write      (write_enable),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (bank_data[i])
    );
  end

  // follow each read through the macro and the wrapper register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
      last_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], read_advance & ~write_enable};
      last_delay <= {last_delay[0], read_advance & ~write_enable & (read_address == 12'd4095)};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[0] <= read_address[11:8];
    bank_delay[1] <= bank_delay[0];
  end

  // register the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_valid <= 1'b0;
      ramp_last <= 1'b0;
    end else begin
      ramp_valid <= read_delay[1];
      ramp_last <= last_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[1]) begin
      ramp_data <= bank_data[bank_delay[1]];
    end
  end

  // report the last word out, as ramp_last rises only with ramp_valid
  assign readout_done = ramp_last;

endmodule
