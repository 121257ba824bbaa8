// Gate and up lane sets with their coefficient registers and activation select.
module dwu_lane_array #(
  parameter int LANES = 8,
  localparam int PASSES = 8 / LANES,
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lane_enable,       // a row is in stages 2 to 8
  input  logic [127:0]         act_word,          // eight rows from the activation buffer
  input  logic [2:0]           row_select,        // row within act_word, stage 2
  input  logic                 coefficient_load,  // first row of a token, stage 2
  input  logic [127:0]         shadow_dgate,
  input  logic [127:0]         shadow_dup,
  input  logic [PASS_BITS-1:0] pass_x,            // stage 3
  input  logic [PASS_BITS-1:0] pass_acc,          // stage 4
  input  logic [255:0]         gate_acc,          // column j at bits 32j+31:32j, stage 4
  input  logic [255:0]         up_acc,
  output logic [255:0]         gate_sum,          // column j from lane j mod LANES, stage 9
  output logic [255:0]         up_sum
);

  // COEFFICIENT REGISTERS
  logic         coefficient_clk;
  logic [127:0] gate_coefficients;
  logic [127:0] up_coefficients;

  dwu_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    gate_coefficients <= shadow_dgate;
    up_coefficients <= shadow_dup;
  end

  // LANES
  logic [31:0] gate_result [LANES];
  logic [31:0] up_result [LANES];

  // Each lane index has its own clock gate and its own copy of the selected
  // row, because the lanes are spread over the four column groups.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic        lane_clk;
    logic [15:0] x;
    logic [2:0]  column_x;
    logic [2:0]  column_acc;

    dwu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      x <= act_word[16*row_select +: 16];
    end

    assign column_x = 3'(j + LANES * int'(pass_x));
    assign column_acc = 3'(j + LANES * int'(pass_acc));

    dwu_lane u_gate_lane (
      .clk         (lane_clk),
      .x           (x),
      .coefficient (gate_coefficients[16*column_x +: 16]),
      .acc         (gate_acc[32*column_acc +: 32]),
      .result      (gate_result[j])
    );

    dwu_lane u_up_lane (
      .clk         (lane_clk),
      .x           (x),
      .coefficient (up_coefficients[16*column_x +: 16]),
      .acc         (up_acc[32*column_acc +: 32]),
      .result      (up_result[j])
    );
  end

  for (genvar column = 0; column < 8; column++) begin : g_column
    assign gate_sum[32*column +: 32] = gate_result[column % LANES];
    assign up_sum[32*column +: 32] = up_result[column % LANES];
  end

endmodule
