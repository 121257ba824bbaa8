// Unit bench of the derivative pipeline's arithmetic units against model vectors.
module deriv_arith_tb;

  localparam int PAIRS = 8000;
  localparam int SINGLES = 3000;
  localparam int LATENCY = 3;

  logic [95:0]  mul_vectors [PAIRS];        // {a, b, product}
  logic [95:0]  add_vectors [PAIRS];        // {a, b, sum}
  logic [103:0] split_vectors [SINGLES];    // {t, clamped, n, minus n}
  logic [79:0]  ldexp_vectors [SINGLES];    // {x, k, y}
  logic [47:0]  bf16_vectors [SINGLES];     // {x, bf16}
  logic [111:0] expsplit_vectors [SINGLES]; // {d, m, E, seed}
  logic         clk = 1'b0;
  int           errors = 0;

  always #1 clk = ~clk;

  // UNITS
  logic [31:0]       mul_a = '0;
  logic [31:0]       mul_b = '0;
  logic [31:0]       product;
  logic [31:0]       add_a = '0;
  logic [31:0]       add_b = '0;
  logic [31:0]       sum;
  logic [31:0]       t = '0;
  logic [31:0]       clamped;
  logic [7:0]        integer_part;
  logic [31:0]       minus_integer;
  logic [31:0]       ldexp_x = '0;
  logic signed [8:0] ldexp_k = '0;
  logic [31:0]       ldexp_y;
  logic [31:0]       round_x = '0;
  logic [15:0]       round_y;
  logic [31:0]       d = '0;
  logic [31:0]       mantissa;
  logic signed [8:0] exponent;
  logic [31:0]       seed;

  dwu_fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  dwu_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

  dwu_deriv_split u_split (
    .t             (t),
    .clamped       (clamped),
    .integer_part  (integer_part),
    .minus_integer (minus_integer)
  );

  dwu_fp32_ldexp u_ldexp (
    .x     (ldexp_x),
    .scale (ldexp_k),
    .y     (ldexp_y)
  );

  dwu_bf16_round u_round (
    .x (round_x),
    .y (round_y)
  );

  dwu_deriv_expsplit u_expsplit (
    .d        (d),
    .mantissa (mantissa),
    .exponent (exponent)
  );

  dwu_deriv_seed u_seed (
    .index (mantissa[22:18]),
    .seed  (seed)
  );

  task automatic report(input string unit, input logic [63:0] operands, input logic [71:0] got,
                        input logic [71:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s %h: got %h, expected %h", unit, operands, got, expected);
    end
  endtask

  // PIPELINED UNITS
  initial begin
    $readmemh("tests/unit/deriv/mul.hex", mul_vectors);
    $readmemh("tests/unit/deriv/add.hex", add_vectors);
    $readmemh("tests/unit/deriv/split.hex", split_vectors);
    $readmemh("tests/unit/deriv/ldexp.hex", ldexp_vectors);
    $readmemh("tests/unit/deriv/bf16.hex", bf16_vectors);
    $readmemh("tests/unit/deriv/expsplit.hex", expsplit_vectors);

    for (int cycle = 0; cycle < PAIRS + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (product !== mul_vectors[cycle - LATENCY][31:0]) begin
          report("mul", mul_vectors[cycle - LATENCY][95:32], product, mul_vectors[cycle - LATENCY][31:0]);
        end
        if (sum !== add_vectors[cycle - LATENCY][31:0]) begin
          report("add", add_vectors[cycle - LATENCY][95:32], sum, add_vectors[cycle - LATENCY][31:0]);
        end
      end
      if (cycle < PAIRS) begin
        mul_a = mul_vectors[cycle][95:64];
        mul_b = mul_vectors[cycle][63:32];
        add_a = add_vectors[cycle][95:64];
        add_b = add_vectors[cycle][63:32];
      end
    end

    // SPECIAL STEPS
    for (int index = 0; index < SINGLES; index++) begin
      t = split_vectors[index][103:72];
      ldexp_x = ldexp_vectors[index][79:48];
      ldexp_k = ldexp_vectors[index][40:32];
      round_x = bf16_vectors[index][47:16];
      d = expsplit_vectors[index][111:80];
      #1;
      if ({clamped, integer_part, minus_integer} !== split_vectors[index][71:0]) begin
        report("split", t, {clamped, integer_part, minus_integer}, split_vectors[index][71:0]);
      end
      if (ldexp_y !== ldexp_vectors[index][31:0]) begin
        report("ldexp", ldexp_vectors[index][79:32], ldexp_y, ldexp_vectors[index][31:0]);
      end
      if (round_y !== bf16_vectors[index][15:0]) begin
        report("bf16", round_x, round_y, bf16_vectors[index][15:0]);
      end
      if ({mantissa, exponent} !== {expsplit_vectors[index][79:48], expsplit_vectors[index][40:32]}) begin
        report("expsplit", d, {mantissa, exponent}, expsplit_vectors[index][79:32]);
      end
      if (mantissa[30:23] != 8'hff && seed !== expsplit_vectors[index][31:0]) begin
        report("seed", d, seed, expsplit_vectors[index][31:0]);
      end
    end

    if (errors == 0) begin
      $display("%0d products, %0d sums and %0d of each special step checked", PAIRS, PAIRS, SINGLES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
