// Radix-4 Booth digits
module rta_booth_encode (
  input  logic [15:0] value,
  output logic [23:0] digits
);

  logic [16:0] extended;

  assign extended = {value, 1'b0};

  // digit i is {negative, two, one}
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0] window;

    assign window = extended[2*i +: 3];
    assign digits[3*i]   = window[1] ^ window[0];
    assign digits[3*i+1] = (window == 3'b011) || (window == 3'b100);
    assign digits[3*i+2] = window[2];
  end

endmodule
