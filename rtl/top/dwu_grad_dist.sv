// Gradient distribution: beats 4p to 4p+3 of a token go to partition p.
module dwu_grad_dist (
  input  logic              clk,
  input  logic              rst,

  input  logic              gdist_valid,
  input  logic [95:0]       gdist_data,
  input  logic [1:0]        gdist_group,

  output logic [3:0]        part_valid,
  output logic [3:0][95:0]  part_data,

  input  logic [3:0]        part_credit,
  output logic [3:0]        credit_ret,

  output logic              busy
);

  logic        spine_valid;
  logic [95:0] spine_data;
  logic [1:0]  spine_group;
  logic [3:0]  credit_tap;

  // SPINE REGISTER
  always_ff @(posedge clk) begin
    if (gdist_valid) begin
      spine_data <= gdist_data;
      spine_group <= gdist_group;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= gdist_valid;
    end
  end

  // TAP REGISTERS
  for (genvar p = 0; p < 4; p++) begin : g_tap
    logic mine;

    assign mine = spine_valid & (spine_group == 2'(p));

    always_ff @(posedge clk) begin
      if (mine) begin
        part_data[p] <= spine_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        part_valid[p] <= 1'b0;
      end else begin
        part_valid[p] <= mine;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_tap <= '0;
      credit_ret <= '0;
    end else begin
      credit_tap <= part_credit;
      credit_ret <= credit_tap;
    end
  end

  assign busy = spine_valid | (|part_valid);

endmodule
