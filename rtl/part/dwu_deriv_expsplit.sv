// Splits d into its significand m (exponent field 127) and unbiased exponent E.
module dwu_deriv_expsplit (
  input  logic [31:0]       d,
  output logic [31:0]       mantissa,
  output logic signed [8:0] exponent
);

  always_comb begin
    if (d[30:23] == 8'hff && d[22:0] != 23'd0) begin
      mantissa = 32'h7fc00000;
      exponent = 9'sd0;
    end else if (d[30:23] == 8'hff) begin
      mantissa = 32'h3f800000;
      exponent = 9'sd128;
    end else begin
      mantissa = {d[31], 8'd127, d[22:0]};
      exponent = $signed({1'b0, d[30:23]}) - 9'sd127;
    end
  end

endmodule
