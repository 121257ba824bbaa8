// Clamps t to +-126 and splits it into a nearest-even integer and a remainder addend.
module dwu_deriv_split (
  input  logic [31:0]       t,
  output logic [31:0]       clamped,      // t limited to +-126
  output logic signed [7:0] integer_part, // nearest even integer of clamped, 0 for NaN
  output logic [31:0]       minus_integer // -integer_part as FP32, -0.0 for zero
);

  logic        nan;
  logic        saturate;
  logic        below_half;
  logic [30:0] fixed;
  logic [6:0]  truncated;
  logic        round_up;
  logic [6:0]  rounded;
  logic [6:0]  magnitude;
  logic [2:0]  leading;
  logic [6:0]  normal;

  // CLAMP
  assign nan = t[30:23] == 8'hff && t[22:0] != 23'd0;
  assign saturate = !nan && (t[30:23] > 8'd133 || (t[30:23] == 8'd133 && t[22:0] >= 23'h7c0000));
  assign clamped = saturate ? {t[31], 8'd133, 23'h7c0000} : t;

  // ROUND MAGNITUDE TO INTEGER
  // Shifting by the exponent above 0.5 puts the integer in bits 30:24 and the fraction below.
  assign below_half = t[30:23] < 8'd126;
  assign fixed = {7'd0, 1'b1, t[22:0]} << t[25:23] - 3'd6;
  assign truncated = fixed[30:24];
  assign round_up = fixed[23] && (fixed[22:0] != 23'd0 || truncated[0]);
  assign rounded = truncated + {6'd0, round_up};
  assign magnitude = nan || below_half ? 7'd0 : saturate ? 7'd126 : rounded;
  assign integer_part = t[31] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // NEGATED INTEGER AS FP32
  always_comb begin
    leading = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (magnitude[i]) begin
        leading = 3'(6 - i);
      end
    end
  end

  assign normal = magnitude << leading;
  assign minus_integer = magnitude == 7'd0 ? 32'h80000000 : {!t[31], 8'd133 - {5'd0, leading}, normal[5:0], 17'd0};

endmodule
