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

  // Every instruction is issued for columns 0 to 7 in consecutive cycles, and its result
  // reaches the registers exactly eight cycles after its operands were read.
  localparam logic [7:0] OUTPUT_STEP = 8'd176;  // first issue of instruction 22
  localparam logic [7:0] LAST_STEP = 8'd199;    // write of the last column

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

  localparam logic [1:0] MID_NONE = 2'd0;
  localparam logic [1:0] MID_SPLIT = 2'd1;
  localparam logic [1:0] MID_LDEXP = 2'd2;
  localparam logic [1:0] MID_BF16 = 2'd3;

  localparam logic [2:0] TO_NONE = 3'd0;
  localparam logic [2:0] TO_R0 = 3'd1;
  localparam logic [2:0] TO_R1 = 3'd2;
  localparam logic [2:0] TO_R2 = 3'd3;
  localparam logic [2:0] TO_R3 = 3'd4;
  localparam logic [2:0] TO_R1_N = 3'd5;
  localparam logic [2:0] TO_OUTPUT = 3'd6;

  // CONTROL
  logic       busy;
  logic [7:0] step;
  logic       full;
  logic       nan_seen;
  logic       advance;
  logic       shift_out;

  assign advance = busy && !(step == OUTPUT_STEP && full);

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
  logic output_clk;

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

  dwu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (shift_out || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // TOKEN INPUTS
  logic         mode;      // 0 SwiGLU, 1 GELU
  logic [383:0] columns;

  always_ff @(posedge input_clk) begin
    mode <= start_mode;
    columns <= start_columns;
  end

  // COLUMN REGISTERS
  logic        write_r0;
  logic        write_r1;
  logic        write_r2;
  logic        write_r3;
  logic        write_n;
  logic [31:0] result;
  logic [7:0]  result_integer;
  logic [31:0] r0;
  logic [31:0] r1;
  logic [31:0] r2;
  logic [31:0] r3;
  logic [7:0]  n;

  dwu_deriv_ring #(.WIDTH(32)) u_r0 (
    .clk          (core_clk),
    .write_enable (write_r0),
    .write_data   (result),
    .head         (r0)
  );

  dwu_deriv_ring #(.WIDTH(32)) u_r1 (
    .clk          (core_clk),
    .write_enable (write_r1),
    .write_data   (result),
    .head         (r1)
  );

  dwu_deriv_ring #(.WIDTH(32)) u_r2 (
    .clk          (core_clk),
    .write_enable (write_r2),
    .write_data   (result),
    .head         (r2)
  );

  dwu_deriv_ring #(.WIDTH(32)) u_r3 (
    .clk          (core_clk),
    .write_enable (write_r3),
    .write_data   (result),
    .head         (r3)
  );

  dwu_deriv_ring #(.WIDTH(8)) u_n (
    .clk          (core_clk),
    .write_enable (write_n),
    .write_data   (result_integer),
    .head         (n)
  );

  // OPERANDS OF THE COLUMN
  logic [47:0]       column;
  logic [31:0]       g;
  logic [31:0]       u;
  logic [31:0]       dy;
  logic [31:0]       m;
  logic signed [8:0] d_exponent;
  logic [31:0]       table_seed;
  logic [31:0]       seed;
  logic [31:0]       minus_m;

  // Subnormal BF16 inputs are not flushed here, because both arithmetic units read an
  // exponent field of zero as zero.
  assign column = columns[48 * step[2:0] +: 48];
  assign g = {column[15:0], 16'd0};
  assign u = {column[31:16], 16'd0};
  assign dy = {column[47:32], 16'd0};

  dwu_deriv_expsplit u_expsplit (
    .d        (r1),
    .mantissa (m),
    .exponent (d_exponent)
  );

  dwu_deriv_seed u_seed (
    .index (m[22:18]),
    .seed  (table_seed)
  );

  assign seed = m == QUIET_NAN ? QUIET_NAN : table_seed;
  assign minus_m = {!m[31], m[30:0]};

  // PROGRAM
  logic [31:0]       operand_a;
  logic [31:0]       operand_b;
  logic [31:0]       operand_c;
  logic signed [8:0] scale;
  logic [1:0]        mid;
  logic [2:0]        target;

  always_comb begin
    operand_a = r1;
    operand_b = ONE;
    operand_c = MINUS_ZERO;
    scale = 9'sd0;
    mid = MID_NONE;
    target = TO_NONE;
    case (step[7:3])
      5'd0: begin  // g2 = g * g
        operand_a = g;
        operand_b = g;
        target = TO_R0;
      end
      5'd1: begin  // q = g2 * B + A
        operand_a = r0;
        operand_b = B;
        operand_c = A;
        target = TO_R1;
      end
      5'd2: begin  // z = g * q
        operand_a = g;
        operand_b = r1;
        target = TO_R1;
      end
      5'd3: begin  // zp = g2 * B3 + A
        operand_a = r0;
        operand_b = B3;
        operand_c = A;
        target = TO_R0;
      end
      5'd4: begin  // f, n from t = z * NLOG2E, with z = g in SwiGLU
        operand_a = mode ? r1 : g;
        operand_b = NLOG2E;
        mid = MID_SPLIT;
        target = TO_R1_N;
      end
      5'd5: begin  // p = f * C6 + C5
        operand_a = r1;
        operand_b = C6;
        operand_c = C5;
        target = TO_R2;
      end
      5'd6: begin
        operand_a = r2;
        operand_b = r1;
        operand_c = C4;
        target = TO_R2;
      end
      5'd7: begin
        operand_a = r2;
        operand_b = r1;
        operand_c = C3;
        target = TO_R2;
      end
      5'd8: begin
        operand_a = r2;
        operand_b = r1;
        operand_c = C2;
        target = TO_R2;
      end
      5'd9: begin
        operand_a = r2;
        operand_b = r1;
        operand_c = C1;
        target = TO_R2;
      end
      5'd10: begin
        operand_a = r2;
        operand_b = r1;
        operand_c = C0;
        target = TO_R2;
      end
      5'd11: begin  // d = ldexp(p, n) + 1
        operand_a = r2;
        operand_c = ONE;
        scale = {n[7], n};
        mid = MID_LDEXP;
        target = TO_R1;
      end
      5'd12: begin  // h1 = -m * y0 + 2
        operand_a = minus_m;
        operand_b = seed;
        operand_c = TWO;
        target = TO_R2;
      end
      5'd13: begin  // y1 = y0 * h1
        operand_a = r2;
        operand_b = seed;
        target = TO_R3;
      end
      5'd14: begin  // h2 = -m * y1 + 2
        operand_a = minus_m;
        operand_b = r3;
        operand_c = TWO;
        target = TO_R2;
      end
      5'd15: begin  // s = ldexp(y1 * h2, -E)
        operand_a = r3;
        operand_b = r2;
        scale = -d_exponent;
        mid = MID_LDEXP;
        target = TO_R1;
      end
      5'd16: begin  // act = g * s
        operand_a = g;
        operand_b = r1;
        target = TO_R2;
      end
      5'd17: begin  // om = s * -1 + 1
        operand_a = r1;
        operand_b = MINUS_ONE;
        operand_c = ONE;
        target = TO_R3;
      end
      5'd18: begin  // w = s * om
        operand_a = r1;
        operand_b = r3;
        target = TO_R3;
      end
      5'd19: begin  // v = g * zp, with zp = 1 in SwiGLU
        operand_a = g;
        operand_b = mode ? r0 : ONE;
        target = TO_R0;
      end
      5'd20: begin  // da = w * v + s
        operand_a = r3;
        operand_b = r0;
        operand_c = r1;
        target = TO_R0;
      end
      5'd21: begin  // m1 = dy * u
        operand_a = dy;
        operand_b = u;
        target = TO_R1;
      end
      5'd22: begin  // dup = bf16(dy * act)
        operand_a = dy;
        operand_b = r2;
        mid = MID_BF16;
        target = TO_OUTPUT;
      end
      5'd23: begin  // dgate = bf16(m1 * da)
        operand_a = r1;
        operand_b = r0;
        mid = MID_BF16;
        target = TO_OUTPUT;
      end
      default: begin  // pipeline drain
      end
    endcase
  end

  // ISSUE STAGE
  logic [31:0]       issue_a;
  logic [31:0]       issue_b;
  logic [31:0]       issue_c;
  logic signed [8:0] issue_scale;
  logic [1:0]        issue_mid;
  logic [2:0]        issue_target;

  always_ff @(posedge core_clk) begin
    issue_a <= operand_a;
    issue_b <= operand_b;
    issue_c <= operand_c;
    issue_scale <= scale;
    issue_mid <= mid;
    if (!rst_n) begin
      issue_target <= TO_NONE;
    end else begin
      issue_target <= target;
    end
  end

  // MULTIPLY
  logic [31:0]       product;
  logic [31:0]       mul_c [3];
  logic signed [8:0] mul_scale [3];
  logic [1:0]        mul_mid [3];
  logic [2:0]        mul_target [3];

  dwu_fp32_mul u_mul (
    .clk     (core_clk),
    .a       (issue_a),
    .b       (issue_b),
    .product (product)
  );

  always_ff @(posedge core_clk) begin
    mul_c[0] <= issue_c;
    mul_scale[0] <= issue_scale;
    mul_mid[0] <= issue_mid;
    for (int i = 1; i < 3; i++) begin
      mul_c[i] <= mul_c[i - 1];
      mul_scale[i] <= mul_scale[i - 1];
      mul_mid[i] <= mul_mid[i - 1];
    end
    if (!rst_n) begin
      mul_target <= '{default: TO_NONE};
    end else begin
      mul_target[0] <= issue_target;
      mul_target[1] <= mul_target[0];
      mul_target[2] <= mul_target[1];
    end
  end

  // SPECIAL STEP BETWEEN MULTIPLY AND ADD
  logic [31:0] clamped;
  logic [7:0]  split_integer;
  logic [31:0] minus_integer;
  logic [31:0] scaled;
  logic [15:0] rounded;
  logic [31:0] mid_a;
  logic [31:0] mid_c;
  logic [7:0]  mid_integer;
  logic [2:0]  mid_target;

  dwu_deriv_split u_split (
    .t             (product),
    .clamped       (clamped),
    .integer_part  (split_integer),
    .minus_integer (minus_integer)
  );

  dwu_fp32_ldexp u_ldexp (
    .x     (product),
    .scale (mul_scale[2]),
    .y     (scaled)
  );

  dwu_bf16_round u_round (
    .x (product),
    .y (rounded)
  );

  always_ff @(posedge core_clk) begin
    case (mul_mid[2])
      MID_SPLIT: begin
        mid_a <= clamped;
        mid_c <= minus_integer;
      end
      MID_LDEXP: begin
        mid_a <= scaled;
        mid_c <= mul_c[2];
      end
      MID_BF16: begin
        mid_a <= {rounded, 16'd0};
        mid_c <= mul_c[2];
      end
      default: begin
        mid_a <= product;
        mid_c <= mul_c[2];
      end
    endcase
    mid_integer <= split_integer;
    if (!rst_n) begin
      mid_target <= TO_NONE;
    end else begin
      mid_target <= mul_target[2];
    end
  end

  // ADD
  logic [7:0] add_integer [3];
  logic [2:0] add_target [3];

  dwu_fp32_add u_add (
    .clk (core_clk),
    .a   (mid_a),
    .b   (mid_c),
    .sum (result)
  );

  always_ff @(posedge core_clk) begin
    add_integer[0] <= mid_integer;
    add_integer[1] <= add_integer[0];
    add_integer[2] <= add_integer[1];
    if (!rst_n) begin
      add_target <= '{default: TO_NONE};
    end else begin
      add_target[0] <= mid_target;
      add_target[1] <= add_target[0];
      add_target[2] <= add_target[1];
    end
  end

  // WRITE BACK
  assign result_integer = add_integer[2];
  assign write_r0 = add_target[2] == TO_R0;
  assign write_r1 = add_target[2] == TO_R1 || add_target[2] == TO_R1_N;
  assign write_r2 = add_target[2] == TO_R2;
  assign write_r3 = add_target[2] == TO_R3;
  assign write_n = add_target[2] == TO_R1_N;
  assign shift_out = advance && add_target[2] == TO_OUTPUT;

  // RESULT BANK
  // Results enter at the top in issue order, dup of columns 0 to 7 and then dgate.
  logic [255:0] bank;

  always_ff @(posedge output_clk) begin
    bank <= {result[31:16], bank[255:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_seen <= 1'b0;
    end else if (result_take) begin
      nan_seen <= 1'b0;
    end else if (shift_out && result[30:23] == 8'hff && result[22:16] != 7'd0) begin
      nan_seen <= 1'b1;
    end
  end

  assign idle = !busy;
  assign result_valid = full;
  assign result_dgate = bank[255:128];
  assign result_dup = bank[127:0];
  assign result_nan = nan_seen;

endmodule
