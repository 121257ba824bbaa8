// FP32 add, rounded once to nearest even, in three register stages.
module dwu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // OPERAND CLASSES
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic        swap;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_sig = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign swap = b_magnitude > a_magnitude;

  // STAGE 1: ORDER BY MAGNITUDE
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [7:0]  s1_shift;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_both_zero;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exp <= swap ? b_magnitude[30:23] : a_magnitude[30:23];
    s1_large <= swap ? b_sig : a_sig;
    s1_small <= swap ? a_sig : b_sig;
    s1_shift <= swap ? b_magnitude[30:23] - a_magnitude[30:23] : a_magnitude[30:23] - b_magnitude[30:23];
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] ^ b[31]));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    s1_both_zero <= a_zero && b_zero;
    s1_zero_sign <= a[31] && b[31];
  end

  // STAGE 2: ALIGN AND ADD
  logic [26:0] small_wide;
  logic [26:0] aligned;
  logic [26:0] lost_mask;
  logic        lost;
  logic [27:0] large_wide;
  logic [27:0] addend;

  assign small_wide = {s1_small, 3'b000};
  assign aligned = small_wide >> s1_shift;
  assign lost_mask = ~(27'h7ffffff << s1_shift);
  assign lost = (small_wide & lost_mask) != 27'd0;
  assign large_wide = {1'b0, s1_large, 3'b000};
  assign addend = {1'b0, aligned[26:1], aligned[0] || lost};

  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [27:0] s2_sum;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_both_zero;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_sum <= s1_subtract ? large_wide - addend : large_wide + addend;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_both_zero <= s1_both_zero;
    s2_zero_sign <= s1_zero_sign;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic [4:0]  leading;
  logic [26:0] normal;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (s2_sum[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  assign normal = s2_sum[26:0] << leading;
  assign mantissa = s2_sum[27] ? s2_sum[27:4] : normal[26:3];
  assign guard = s2_sum[27] ? s2_sum[3] : normal[2];
  assign sticky = s2_sum[27] ? s2_sum[2:0] != 3'd0 : normal[1:0] != 2'd0;
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent = {2'b00, s2_exp} + {9'd0, s2_sum[27]} - {5'd0, s2_sum[27] ? 5'd0 : leading} + {9'd0, rounded[24]};
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      sum <= 32'h7fc00000;
    end else if (s2_inf) begin
      sum <= {s2_inf_sign, 8'hff, 23'd0};
    end else if (s2_sum == 28'd0) begin
      sum <= {s2_both_zero && s2_zero_sign, 31'd0};
    end else if (overflow) begin
      sum <= {s2_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      sum <= {s2_sign, 31'd0};
    end else begin
      sum <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
