// One activation-derivative engine running the fixed program for the eight columns of a token.
module dwu_deriv_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,          // only while idle
  input  logic         start_mode,
  input  logic [383:0] start_columns,
  output logic         idle,
  output logic         result_valid,
  input  logic         result_take,
  output logic [127:0] result_dgate,
  output logic [127:0] result_dup,
  output logic         result_nan
);

  // Every instruction is issued for columns 0 to 7 in consecutive cycles. Its result for a
  // column is written seven cycles after the operands were read, just before the next
  // instruction reads that column.
  localparam logic [7:0] BANK_STEP = 8'd128;  // first issue of the dup instruction
  localparam logic [7:0] LAST_STEP = 8'd214;  // write of the last column

  localparam logic [31:0] A = 32'h3fcc422a;
  localparam logic [31:0] B = 32'h3d922279;
  localparam logic [31:0] B3 = 32'h3e5b33b6;
  localparam logic [31:0] NLOG2E = 32'hbfb8aa3b;
  localparam logic [31:0] C0 = 32'h3f800000;
  localparam logic [31:0] C1 = 32'h3f317218;
  localparam logic [31:0] C2 = 32'h3e75fdf0;
  localparam logic [31:0] C3 = 32'h3d635847;
  localparam logic [31:0] C4 = 32'h3c1d955b;
  localparam logic [31:0] C5 = 32'h3aaec3ff;
  localparam logic [31:0] C6 = 32'h39218489;
  localparam logic [31:0] ONE = 32'h3f800000;
  localparam logic [31:0] MINUS_ONE = 32'hbf800000;
  localparam logic [31:0] TWO = 32'h40000000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;
  localparam logic [31:0] QUIET_NAN = 32'h7fc00000;

  // Special step between multiply and add
  localparam logic [2:0] MID_NONE = 3'd0;
  localparam logic [2:0] MID_SPLIT = 3'd1;
  localparam logic [2:0] MID_LDEXP_N = 3'd2;
  localparam logic [2:0] MID_LDEXP_E = 3'd3;
  localparam logic [2:0] MID_BF16 = 3'd4;
  localparam logic [2:0] MID_SATURATE = 3'd5;

  // Addend, chosen at the special step
  localparam logic [3:0] ADD_NONE = 4'd0;
  localparam logic [3:0] ADD_A = 4'd1;
  localparam logic [3:0] ADD_C0 = 4'd2;
  localparam logic [3:0] ADD_C1 = 4'd3;
  localparam logic [3:0] ADD_C2 = 4'd4;
  localparam logic [3:0] ADD_C3 = 4'd5;
  localparam logic [3:0] ADD_C4 = 4'd6;
  localparam logic [3:0] ADD_C5 = 4'd7;
  localparam logic [3:0] ADD_ONE = 4'd8;
  localparam logic [3:0] ADD_TWO = 4'd9;
  localparam logic [3:0] ADD_R1 = 4'd10;

  // Destination
  localparam logic [2:0] TO_NONE = 3'd0;
  localparam logic [2:0] TO_R0 = 3'd1;
  localparam logic [2:0] TO_R1 = 3'd2;
  localparam logic [2:0] TO_R2 = 3'd3;
  localparam logic [2:0] TO_DUP = 3'd4;
  localparam logic [2:0] TO_DGATE = 3'd5;

  // CONTROL
  logic       busy;
  logic [7:0] step;
  logic       full;
  logic       nan_seen;
  logic       advance;
  logic [2:0] column;        // issue
  logic [2:0] mid_column;    // special step, four cycles behind issue
  logic [2:0] write_column;  // seven cycles behind issue

  assign advance = busy && !(step == BANK_STEP && full);
  assign column = step[2:0];
  assign mid_column = step[2:0] - 3'd4;
  assign write_column = step[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 8'd0;
    end else if (advance) begin
      busy <= step != LAST_STEP;
      step <= step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (advance && step == LAST_STEP) begin
      full <= 1'b1;
    end else if (result_take) begin
      full <= 1'b0;
    end
  end

  // CLOCK GATES
  logic core_clk;
  logic input_clk;

  dwu_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  dwu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // TOKEN INPUTS
  logic         mode;      // 0 SwiGLU, 1 GELU
  logic [383:0] columns;
  logic [47:0]  inputs;
  logic [31:0]  g;
  logic [31:0]  u;
  logic [31:0]  dy;

  always_ff @(posedge input_clk) begin
    mode <= start_mode;
    columns <= start_columns;
  end

  // Subnormal BF16 inputs are not flushed here, because both arithmetic units read an
  // exponent field of zero as zero.
  assign inputs = columns[48 * column +: 48];
  assign g = {inputs[15:0], 16'd0};
  assign u = {inputs[31:16], 16'd0};
  assign dy = {inputs[47:32], 16'd0};

  // REGISTERS
  logic [31:0]  result;
  logic [2:0]   result_target;
  logic [255:0] r0_entries;
  logic [255:0] r1_entries;
  logic [255:0] r2_entries;
  logic [63:0]  n_entries;
  logic [127:0] dup_entries;
  logic [127:0] dgate_entries;
  logic [7:0]   split_integer;
  logic [2:0]   mul_mid [3];

  dwu_deriv_regs #(.WIDTH(32)) u_r0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && result_target == TO_R0),
    .write_column (write_column),
    .write_data   (result),
    .entries      (r0_entries)
  );

  dwu_deriv_regs #(.WIDTH(32)) u_r1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && result_target == TO_R1),
    .write_column (write_column),
    .write_data   (result),
    .entries      (r1_entries)
  );

  dwu_deriv_regs #(.WIDTH(32)) u_r2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && result_target == TO_R2),
    .write_column (write_column),
    .write_data   (result),
    .entries      (r2_entries)
  );

  dwu_deriv_regs #(.WIDTH(8)) u_n (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && mul_mid[2] == MID_SPLIT),
    .write_column (mid_column),
    .write_data   (split_integer),
    .entries      (n_entries)
  );

  dwu_deriv_regs #(.WIDTH(16)) u_dup (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && result_target == TO_DUP),
    .write_column (write_column),
    .write_data   (result[31:16]),
    .entries      (dup_entries)
  );

  dwu_deriv_regs #(.WIDTH(16)) u_dgate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (advance && result_target == TO_DGATE),
    .write_column (write_column),
    .write_data   (result[31:16]),
    .entries      (dgate_entries)
  );

  // OPERANDS OF THE COLUMN
  logic [31:0]       r0;
  logic [31:0]       r1;
  logic [31:0]       r2;
  logic [31:0]       m;
  logic [31:0]       table_seed;
  logic [31:0]       seed;
  logic [31:0]       minus_m;

  assign r0 = r0_entries[32 * column +: 32];
  assign r1 = r1_entries[32 * column +: 32];
  assign r2 = r2_entries[32 * column +: 32];

  dwu_deriv_expsplit u_issue_split (
    .d        (r1),
    .mantissa (m),
    .exponent ()
  );

  dwu_deriv_seed u_seed (
    .index (m[22:18]),
    .seed  (table_seed)
  );

  assign seed = m == QUIET_NAN ? QUIET_NAN : table_seed;
  assign minus_m = {!m[31], m[30:0]};

  // PROGRAM
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [3:0]  addend;
  logic [2:0]  mid;
  logic [2:0]  target;

  always_comb begin
    operand_a = r0;
    operand_b = r1;
    addend = ADD_NONE;
    mid = MID_NONE;
    target = TO_NONE;
    case (step[7:3])
      5'd0: begin  // g2 = g * g
        operand_a = g;
        operand_b = g;
        target = TO_R0;
      end
      5'd1: begin  // q = g2 * B + A
        operand_b = B;
        addend = ADD_A;
        target = TO_R1;
      end
      5'd2: begin  // z = g * q
        operand_a = g;
        target = TO_R1;
      end
      5'd3: begin  // f and n from t = z * NLOG2E, with z = g in SwiGLU
        operand_a = mode ? r1 : g;
        operand_b = NLOG2E;
        mid = MID_SPLIT;
        target = TO_R1;
      end
      5'd4: begin  // p = f * C6 + C5
        operand_a = r1;
        operand_b = C6;
        addend = ADD_C5;
        target = TO_R0;
      end
      5'd5: begin  // p = p * f + C4
        addend = ADD_C4;
        target = TO_R0;
      end
      5'd6: begin
        addend = ADD_C3;
        target = TO_R0;
      end
      5'd7: begin
        addend = ADD_C2;
        target = TO_R0;
      end
      5'd8: begin
        addend = ADD_C1;
        target = TO_R0;
      end
      5'd9: begin
        addend = ADD_C0;
        target = TO_R0;
      end
      5'd10: begin  // d = ldexp(p, n) + 1
        operand_b = ONE;
        addend = ADD_ONE;
        mid = MID_LDEXP_N;
        target = TO_R1;
      end
      5'd11: begin  // h1 = -m * y0 + 2
        operand_a = minus_m;
        operand_b = seed;
        addend = ADD_TWO;
        target = TO_R0;
      end
      5'd12: begin  // y1 = h1 * y0
        operand_b = seed;
        target = TO_R2;
      end
      5'd13: begin  // h2 = -m * y1 + 2
        operand_a = minus_m;
        operand_b = r2;
        addend = ADD_TWO;
        target = TO_R0;
      end
      5'd14: begin  // s = ldexp(y1 * h2, -E)
        operand_b = r2;
        mid = MID_LDEXP_E;
        target = TO_R2;
      end
      5'd15: begin  // act = g * s
        operand_a = g;
        operand_b = r2;
        target = TO_R0;
      end
      5'd16: begin  // dup = bf16(dy * act)
        operand_b = dy;
        mid = MID_BF16;
        target = TO_DUP;
      end
      // The slope takes 1 - s as (d - 1) * s. The difference 1 - s would keep the
      // error of s, about 2^-24, and v grows with g. So d stays in R1 and s moves to R2.
      5'd17: begin  // ed = -1 * 1 + d
        operand_a = MINUS_ONE;
        operand_b = ONE;
        addend = ADD_R1;
        target = TO_R1;
      end
      5'd18: begin  // om = ed * s
        operand_a = r1;
        operand_b = r2;
        target = TO_R0;
      end
      5'd19: begin  // g2 = g * g, again
        operand_a = g;
        operand_b = g;
        target = TO_R1;
      end
      5'd20: begin  // zp = g2 * B3 + A
        operand_a = r1;
        operand_b = B3;
        addend = ADD_A;
        target = TO_R1;
      end
      // v is held at FLT_MAX where g * zp overflows, because om is 0 there and 0 * inf
      // would make the slope NaN.
      5'd21: begin  // v = g * zp, with zp = 1 in SwiGLU
        operand_a = g;
        operand_b = mode ? r1 : ONE;
        mid = MID_SATURATE;
        target = TO_R1;
      end
      5'd22: begin  // k = om * v + 1
        addend = ADD_ONE;
        target = TO_R0;
      end
      5'd23: begin  // da = k * s
        operand_b = r2;
        target = TO_R0;
      end
      5'd24: begin  // m1 = dy * u
        operand_a = dy;
        operand_b = u;
        target = TO_R1;
      end
      5'd25: begin  // dgate = bf16(m1 * da)
        mid = MID_BF16;
        target = TO_DGATE;
      end
      default: begin  // pipeline drain
      end
    endcase
  end

  // ISSUE STAGE
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [3:0]  issue_addend;
  logic [2:0]  issue_mid;
  logic [2:0]  issue_target;

  always_ff @(posedge core_clk) begin
    issue_a <= operand_a;
    issue_b <= operand_b;
    issue_addend <= addend;
    if (!rst_n) begin
      issue_mid <= MID_NONE;
      issue_target <= TO_NONE;
    end else begin
      issue_mid <= mid;
      issue_target <= target;
    end
  end

  // MULTIPLY
  logic [31:0] product;
  logic [3:0]  mul_addend [3];
  logic [2:0]  mul_target [3];

  dwu_fp32_mul u_mul (
    .clk     (core_clk),
    .a       (issue_a),
    .b       (issue_b),
    .product (product)
  );

  always_ff @(posedge core_clk) begin
    mul_addend[0] <= issue_addend;
    mul_addend[1] <= mul_addend[0];
    mul_addend[2] <= mul_addend[1];
    if (!rst_n) begin
      mul_mid <= '{default: MID_NONE};
      mul_target <= '{default: TO_NONE};
    end else begin
      mul_mid[0] <= issue_mid;
      mul_mid[1] <= mul_mid[0];
      mul_mid[2] <= mul_mid[1];
      mul_target[0] <= issue_target;
      mul_target[1] <= mul_target[0];
      mul_target[2] <= mul_target[1];
    end
  end

  // SPECIAL STEP
  logic [31:0]       r1_mid;
  logic signed [8:0] d_exponent;
  logic [7:0]        n;
  logic signed [8:0] scale;
  logic [31:0]       clamped;
  logic [31:0]       minus_integer;
  logic [31:0]       scaled;
  logic [15:0]       rounded;
  logic [31:0]       saturated;
  logic [31:0]       addend_value;
  logic [31:0]       add_a;
  logic [31:0]       add_b;
  logic [2:0]        add_target [3];

  // R1 holds d for the ldexp by -E and for d - 1.
  assign r1_mid = r1_entries[32 * mid_column +: 32];

  dwu_deriv_expsplit u_mid_split (
    .d        (r1_mid),
    .mantissa (),
    .exponent (d_exponent)
  );

  assign n = n_entries[8 * mid_column +: 8];
  assign scale = mul_mid[2] == MID_LDEXP_N ? {n[7], n} : -d_exponent;

  dwu_deriv_split u_split (
    .t             (product),
    .clamped       (clamped),
    .integer_part  (split_integer),
    .minus_integer (minus_integer)
  );

  dwu_fp32_ldexp u_ldexp (
    .x     (product),
    .scale (scale),
    .y     (scaled)
  );

  dwu_bf16_round u_round (
    .x (product),
    .y (rounded)
  );

  assign saturated = product[30:0] == 31'h7f800000 ? {product[31], 31'h7f7fffff} : product;

  always_comb begin
    case (mul_addend[2])
      ADD_A: addend_value = A;
      ADD_C0: addend_value = C0;
      ADD_C1: addend_value = C1;
      ADD_C2: addend_value = C2;
      ADD_C3: addend_value = C3;
      ADD_C4: addend_value = C4;
      ADD_C5: addend_value = C5;
      ADD_ONE: addend_value = ONE;
      ADD_TWO: addend_value = TWO;
      ADD_R1: addend_value = r1_mid;
      default: addend_value = MINUS_ZERO;
    endcase
  end

  always_comb begin
    case (mul_mid[2])
      MID_SPLIT: begin
        add_a = clamped;
        add_b = minus_integer;
      end
      MID_LDEXP_N, MID_LDEXP_E: begin
        add_a = scaled;
        add_b = addend_value;
      end
      MID_BF16: begin
        add_a = {rounded, 16'd0};
        add_b = addend_value;
      end
      MID_SATURATE: begin
        add_a = saturated;
        add_b = addend_value;
      end
      default: begin
        add_a = product;
        add_b = addend_value;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      add_target <= '{default: TO_NONE};
    end else begin
      add_target[0] <= mul_target[2];
      add_target[1] <= add_target[0];
      add_target[2] <= add_target[1];
    end
  end

  // ADD
  dwu_fp32_add u_add (
    .clk (core_clk),
    .a   (add_a),
    .b   (add_b),
    .sum (result)
  );

  assign result_target = add_target[2];

  // RESULT BANK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_seen <= 1'b0;
    end else if (result_take) begin
      nan_seen <= 1'b0;
    end else if (advance && (result_target == TO_DUP || result_target == TO_DGATE)
                 && result[30:23] == 8'hff && result[22:16] != 7'd0) begin
      nan_seen <= 1'b1;
    end
  end

  assign idle = !busy;
  assign result_valid = full;
  assign result_dgate = dgate_entries;
  assign result_dup = dup_entries;
  assign result_nan = nan_seen;

endmodule
