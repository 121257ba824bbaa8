// Activation-derivative pipeline: two engines taking tokens in turn and returning them in order.
module dwu_deriv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_mode,     // 0 SwiGLU, 1 GELU
  input  logic [383:0] start_columns,  // column j at 48j+47:48j as {dy, up, gate}
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_dgate,
  output logic [127:0] result_dup,
  output logic         result_nan
);

  // TURNS
  logic start_turn;   // engine taking the next token
  logic result_turn;  // engine holding the oldest token
  logic start_fire;
  logic result_fire;

  assign start_fire = start_valid && start_ready;
  assign result_fire = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_turn <= 1'b0;
      result_turn <= 1'b0;
    end else begin
      start_turn <= start_turn ^ start_fire;
      result_turn <= result_turn ^ result_fire;
    end
  end

  // ENGINES
  logic [1:0]   idle;
  logic [1:0]   done;
  logic [127:0] dgate [2];
  logic [127:0] dup [2];
  logic [1:0]   nan;

  for (genvar i = 0; i < 2; i++) begin : g_engine
    dwu_deriv_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (start_fire && start_turn == i),
      .start_mode    (start_mode),
      .start_columns (start_columns),
      .idle          (idle[i]),
      .result_valid  (done[i]),
      .result_take   (result_fire && result_turn == i),
      .result_dgate  (dgate[i]),
      .result_dup    (dup[i]),
      .result_nan    (nan[i])
    );
  end

  assign start_ready = rst_n && idle[start_turn];
  assign result_valid = done[result_turn];
  assign result_dgate = dgate[result_turn];
  assign result_dup = dup[result_turn];
  assign result_nan = nan[result_turn];

endmodule
