// Rounds a flushed FP32 value to BF16 to nearest even, giving the quiet NaN for any NaN.
module dwu_bf16_round (
  input  logic [31:0] x,
  output logic [15:0] y
);

  logic        round_up;
  logic [15:0] rounded;

  assign round_up = x[15] && (x[14:0] != 15'd0 || x[16]);
  assign rounded = x[31:16] + {15'd0, round_up};
  assign y = x[30:23] == 8'hff && x[22:0] != 23'd0 ? 16'h7fc0 : rounded;

endmodule
