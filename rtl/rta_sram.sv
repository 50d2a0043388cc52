// SRAM wrapper
module rta_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         macro_enable;
  logic         read_pending;

  // block the macro in test
  assign macro_enable = enable & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  always_ff @(posedge clk) begin
    read_pending <= macro_enable & ~write;
  end

  // register the read data; in test it takes the write data
  always_ff @(posedge clk) begin
    if (test_mode) begin
      read_data <= write_data;
    end else if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
