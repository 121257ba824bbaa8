// One accumulator lane: exact BF16 product added to an FP32 sum with one rounding.
module dwu_lane (
  input  logic        clk,
  input  logic [15:0] x,            // activation, one cycle ahead of acc
  input  logic [15:0] coefficient,  // column gradient, aligned with x
  input  logic [31:0] acc,
  output logic [31:0] result        // five cycles after acc
);

  // PRODUCT
  logic              x_sign;
  logic [7:0]        x_exp;
  logic              x_zero;
  logic              x_inf;
  logic              x_nan;
  logic              c_sign;
  logic [7:0]        c_exp;
  logic              c_zero;
  logic              c_inf;
  logic              c_nan;
  logic [15:0]       product_raw;
  logic signed [9:0] product_exp_raw;

  always_comb begin
    x_sign = x[15];
    x_exp = x[14:7];
    x_zero = (x_exp == 8'd0);
    x_inf = (x_exp == 8'hff) && (x[6:0] == 7'd0);
    x_nan = (x_exp == 8'hff) && (x[6:0] != 7'd0);
    c_sign = coefficient[15];
    c_exp = coefficient[14:7];
    c_zero = (c_exp == 8'd0);
    c_inf = (c_exp == 8'hff) && (coefficient[6:0] == 7'd0);
    c_nan = (c_exp == 8'hff) && (coefficient[6:0] != 7'd0);
    product_raw = {1'b1, x[6:0]} * {1'b1, coefficient[6:0]};
    product_exp_raw = $signed({2'b00, x_exp}) + $signed({2'b00, c_exp}) - 10'sd127;
  end

  logic              p_sign;
  logic signed [9:0] p_exp_raw;
  logic [15:0]       p_product;
  logic              p_zero;
  logic              p_inf;
  logic              p_nan;

  always_ff @(posedge clk) begin
    p_sign <= x_sign ^ c_sign;
    p_exp_raw <= product_exp_raw;
    p_product <= product_raw;
    p_zero <= x_zero || c_zero;
    p_inf <= x_inf || c_inf;
    p_nan <= x_nan || c_nan || (x_inf && c_zero) || (c_inf && x_zero);
  end

  // COMPARE AND SWAP
  logic signed [9:0] p_exp;
  logic [15:0]       p_sig;
  logic              a_sign;
  logic signed [9:0] a_exp;
  logic [23:0]       a_sig;
  logic              a_zero;
  logic              a_inf;
  logic              a_nan;
  logic [23:0]       p_sig_wide;
  logic              acc_larger;
  logic signed [10:0] exp_difference;
  logic              special_nan;
  logic              special_inf;
  logic              special_zero;

  always_comb begin
    p_exp = p_exp_raw + {9'd0, p_product[15]};
    p_sig = p_product[15] ? p_product : {p_product[14:0], 1'b0};
    a_sign = acc[31];
    a_exp = $signed({2'b00, acc[30:23]});
    a_sig = {1'b1, acc[22:0]};
    a_zero = (acc[30:23] == 8'd0);
    a_inf = (acc[30:23] == 8'hff) && (acc[22:0] == 23'd0);
    a_nan = (acc[30:23] == 8'hff) && (acc[22:0] != 23'd0);
    p_sig_wide = {p_sig, 8'd0};
    if (p_zero) begin
      acc_larger = 1'b1;
    end else if (a_zero) begin
      acc_larger = 1'b0;
    end else if (a_exp != p_exp) begin
      acc_larger = (a_exp > p_exp);
    end else begin
      acc_larger = (a_sig >= p_sig_wide);
    end
    if (acc_larger) begin
      exp_difference = 11'(a_exp) - 11'(p_exp);
    end else begin
      exp_difference = 11'(p_exp) - 11'(a_exp);
    end
    special_nan = p_nan || a_nan || (p_inf && a_inf && (p_sign != a_sign));
    special_inf = p_inf || a_inf;
    special_zero = p_zero && a_zero;
  end

  logic              s1_sign;
  logic signed [9:0] s1_exp;
  logic [23:0]       s1_big;
  logic [23:0]       s1_small;
  logic [4:0]        s1_shift;
  logic              s1_subtract;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;
  logic              s1_zero;
  logic              s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign <= acc_larger ? a_sign : p_sign;
    s1_exp <= acc_larger ? a_exp : p_exp;
    s1_big <= acc_larger ? a_sig : p_sig_wide;
    s1_small <= acc_larger ? (p_zero ? 24'd0 : p_sig_wide) : (a_zero ? 24'd0 : a_sig);
    s1_shift <= (exp_difference > 11'sd31) ? 5'd31 : exp_difference[4:0];
    s1_subtract <= a_sign ^ p_sign;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_inf_sign <= p_inf ? p_sign : a_sign;
    s1_zero <= special_zero;
    s1_zero_sign <= p_sign && a_sign;
  end

  // ALIGN
  logic [58:0] aligned_wide;

  always_comb begin
    aligned_wide = {s1_small, 35'd0} >> s1_shift;
  end

  logic              s2_sign;
  logic signed [9:0] s2_exp;
  logic [23:0]       s2_big;
  logic [26:0]       s2_aligned;   // significand, guard, round and sticky bits
  logic              s2_subtract;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;
  logic              s2_zero;
  logic              s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_big <= s1_big;
    s2_aligned <= {aligned_wide[58:33], aligned_wide[32] | (|aligned_wide[31:0])};
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero <= s1_zero;
    s2_zero_sign <= s1_zero_sign;
  end

  // ADD
  logic [27:0] sum;

  always_comb begin
    if (s2_subtract) begin
      sum = {1'b0, s2_big, 3'd0} - {1'b0, s2_aligned};
    end else begin
      sum = {1'b0, s2_big, 3'd0} + {1'b0, s2_aligned};
    end
  end

  logic              s3_sign;
  logic signed [9:0] s3_exp;
  logic [27:0]       s3_sum;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;
  logic              s3_zero;
  logic              s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_exp <= s2_exp;
    s3_sum <= sum;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero <= s2_zero;
    s3_zero_sign <= s2_zero_sign;
  end

  // NORMALIZE
  logic [4:0]        leading_zeros;
  logic [26:0]       normalized;
  logic signed [9:0] normalized_exp;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (s3_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
    if (s3_sum[27]) begin
      normalized = {s3_sum[27:2], s3_sum[1] | s3_sum[0]};
      normalized_exp = s3_exp + 10'sd1;
    end else begin
      normalized = s3_sum[26:0] << leading_zeros;
      normalized_exp = s3_exp - $signed({5'd0, leading_zeros});
    end
  end

  logic              s4_sign;
  logic signed [9:0] s4_exp;
  logic [26:0]       s4_normalized;
  logic              s4_cancel;
  logic              s4_nan;
  logic              s4_inf;
  logic              s4_inf_sign;
  logic              s4_zero;
  logic              s4_zero_sign;

  always_ff @(posedge clk) begin
    s4_sign <= s3_sign;
    s4_exp <= normalized_exp;
    s4_normalized <= normalized;
    s4_cancel <= (s3_sum == 28'd0);
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
    s4_zero <= s3_zero;
    s4_zero_sign <= s3_zero_sign;
  end

  // ROUND AND PACK
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exp;
  logic [31:0]       packed_result;

  always_comb begin
    round_up = s4_normalized[2] && (s4_normalized[3] || s4_normalized[1] || s4_normalized[0]);
    rounded = {1'b0, s4_normalized[26:3]} + {24'd0, round_up};
    rounded_exp = s4_exp + $signed({9'd0, rounded[24]});
    if (s4_nan) begin
      packed_result = 32'h7fc00000;
    end else if (s4_inf) begin
      packed_result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero) begin
      packed_result = {s4_zero_sign, 31'd0};
    end else if (s4_cancel) begin
      packed_result = 32'd0;
    end else if (rounded_exp >= 10'sd255) begin
      packed_result = {s4_sign, 8'hff, 23'd0};
    end else if (rounded_exp <= 10'sd0) begin
      packed_result = {s4_sign, 31'd0};
    end else if (rounded[24]) begin
      packed_result = {s4_sign, rounded_exp[7:0], 23'd0};
    end else begin
      packed_result = {s4_sign, rounded_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
