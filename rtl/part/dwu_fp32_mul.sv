// FP32 multiply, rounded once to nearest even, in three register stages.
module dwu_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // OPERAND CLASSES
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic       a_inf;
  logic       b_inf;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hff;
  assign b_special = b[30:23] == 8'hff;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_inf = a_special && a[22:0] == 23'd0;
  assign b_inf = b_special && b[22:0] == 23'd0;
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};

  // STAGE 1: PARTIAL PRODUCTS
  logic        s1_sign;
  logic [9:0]  s1_exp;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [35:0] s1_low;
  logic [35:0] s1_high;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_exp <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
    s1_low <= a_sig * b_sig[11:0];
    s1_high <= a_sig * b_sig[23:12];
  end

  // STAGE 2: PRODUCT SUM
  logic        s2_sign;
  logic [9:0]  s2_exp;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [47:0] s2_product;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_product <= {12'd0, s1_low} + {s1_high, 12'd0};
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic        high;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign high = s2_product[47];
  assign mantissa = high ? s2_product[47:24] : s2_product[46:23];
  assign guard = high ? s2_product[23] : s2_product[22];
  assign sticky = high ? s2_product[22:0] != 23'd0 : s2_product[21:0] != 22'd0;
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent = s2_exp + {9'd0, high} + {9'd0, rounded[24]};
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= 32'h7fc00000;
    end else if (s2_inf || (overflow && !s2_zero)) begin
      product <= {s2_sign, 8'hff, 23'd0};
    end else if (s2_zero || underflow) begin
      product <= {s2_sign, 31'd0};
    end else begin
      product <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
