// Latency-matched activation broadcast from the west port register to the four partitions.
module dwu_act_broadcast (
  input  logic               clk,
  input  logic               rst,

  input  logic               bcast_valid,
  input  logic [127:0]       bcast_data,
  input  logic [7:0]         bcast_tag,
  input  logic               bcast_last,

  output logic [3:0]         part_valid,
  output logic [3:0][127:0]  part_data,
  output logic [3:0][7:0]    part_tag,
  output logic [3:0]         part_last,

  input  logic [3:0]         part_credit,
  output logic [3:0]         credit_ret,

  output logic               busy
);

  logic         spine_valid;
  logic [127:0] spine_data;
  logic [7:0]   spine_tag;
  logic         spine_last;
  logic [3:0]   credit_tap;

  // SPINE REGISTER
  always_ff @(posedge clk) begin
    if (bcast_valid) begin
      spine_data <= bcast_data;
      spine_tag <= bcast_tag;
      spine_last <= bcast_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= bcast_valid;
    end
  end

  // TAP REGISTERS
  // One tap a partition, placed opposite its pin field, so every partition sees the
  // beat the same number of cycles after the port register.
  for (genvar p = 0; p < 4; p++) begin : g_tap
    always_ff @(posedge clk) begin
      if (spine_valid) begin
        part_data[p] <= spine_data;
        part_tag[p] <= spine_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        part_valid[p] <= 1'b0;
        part_last[p] <= 1'b0;
      end else begin
        part_valid[p] <= spine_valid;
        part_last[p] <= spine_valid & spine_last;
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
