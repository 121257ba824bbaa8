// Scales a flushed FP32 value by a power of two, flushing results below the normal range to +0.
module dwu_fp32_ldexp (
  input  logic [31:0]       x,
  input  logic signed [8:0] scale,
  output logic [31:0]       y
);

  logic              special;
  logic              zero;
  logic signed [9:0] exponent;

  assign special = x[30:23] == 8'hff;
  assign zero = x[30:23] == 8'd0;
  assign exponent = $signed({2'b00, x[30:23]}) + scale;

  always_comb begin
    if (special && x[22:0] != 23'd0) begin
      y = 32'h7fc00000;
    end else if (special || zero) begin
      y = x;
    end else if (exponent <= 10'sd0) begin
      y = 32'd0;
    end else if (exponent >= 10'sd255) begin
      y = {x[31], 8'hff, 23'd0};
    end else begin
      y = {x[31], exponent[7:0], x[22:0]};
    end
  end

endmodule
