// Accumulator control: macro ports for accumulation, sweep, drain and clear.
module dwu_acc_ctrl #(
  parameter int LANES = 8,
  localparam int PASSES = 8 / LANES,
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [6:0]           issue_row,
  input  logic [PASS_BITS-1:0] issue_pass,
  input  logic                 tile_end,
  input  logic [5:0]           tile,
  input  logic                 sweep_request,
  output logic                 acc_ready,

  output logic                 lane_enable,
  output logic [2:0]           row_select,
  output logic [PASS_BITS-1:0] pass_x,
  output logic [PASS_BITS-1:0] pass_acc,
  output logic [255:0]         gate_acc,
  output logic [255:0]         up_acc,
  input  logic [255:0]         gate_sum,
  input  logic [255:0]         up_sum,

  input  logic                 drain_slot,
  output logic                 drain_valid,
  output logic [255:0]         drain_data,
  output logic                 drain_set,
  output logic [6:0]           drain_row,
  output logic [5:0]           drain_tile,

  output logic                 idle
);

  localparam int LAST_STAGE = 9;

  // ACCUMULATION PIPELINE
  logic [LAST_STAGE:1]  stage_valid;
  logic [6:0]           stage_row [1:LAST_STAGE];
  logic [PASS_BITS-1:0] stage_pass [1:LAST_STAGE];
  logic                 pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_row[1] <= issue_row;
    stage_pass[1] <= issue_pass;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      stage_row[s] <= stage_row[s-1];
      stage_pass[s] <= stage_pass[s-1];
    end
  end

  assign pipe_empty = (stage_valid == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= (stage_valid[LAST_STAGE-2:1] != '0);
    end
  end

  assign row_select = stage_row[2][2:0];
  assign pass_x = stage_pass[3];
  assign pass_acc = stage_pass[4];

  // SWEEP
  logic       sweep_wait;
  logic       sweep_issue;
  logic [7:0] sweep_count;   // clear writes issued

  assign sweep_issue = sweep_wait && pipe_empty && !sweep_count[7];

  // The reset value of sweep_wait starts the sweep that clears both sets after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweep_request) begin
      sweep_wait <= 1'b1;
    end else if (sweep_count[7]) begin
      sweep_wait <= 1'b0;
      sweep_count <= 8'd0;
    end else if (sweep_issue) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  // DRAIN SEQUENCE
  logic       drain_wait;
  logic       draining;
  logic [6:0] next_drain_row;
  logic [5:0] drain_tile_next;
  logic       gate_read_next;
  logic [3:0] drain_step;     // gate read, up read, clear write and gate beat, up beat

  assign gate_read_next = drain_slot && draining && (drain_step == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 1'b0;
      draining <= 1'b0;
      next_drain_row <= 7'd0;
      drain_step <= 4'd0;
    end else begin
      if (tile_end) begin
        drain_wait <= 1'b1;
      end else if (drain_step[2] && (next_drain_row == 7'd127)) begin
        drain_wait <= 1'b0;
      end
      draining <= drain_wait && pipe_empty && !(drain_step[2] && (next_drain_row == 7'd127));
      if (drain_step[2]) begin
        next_drain_row <= next_drain_row + 7'd1;
      end
      drain_step <= {drain_step[2:0], gate_read_next};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      drain_tile_next <= tile;
    end
  end

  assign acc_ready = !sweep_wait && !drain_wait;

  // MACRO PORT REGISTERS
  // Every macro pin is driven straight from a register, one copy per column
  // group, because the groups sit far apart along the partition.
  logic [3:0]   gate_read_en;
  logic [3:0]   up_read_en;
  logic [6:0]   read_address [4];
  logic [3:0]   write_en;
  logic [6:0]   write_address [4];
  logic [3:0]   clear_write;
  logic         clear_next;
  logic [255:0] gate_write_data;
  logic [255:0] up_write_data;
  logic [255:0] gate_read_data;
  logic [255:0] up_read_data;

  assign clear_next = sweep_issue || drain_step[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_read_en <= 4'd0;
      up_read_en <= 4'd0;
      write_en <= 4'd0;
      clear_write <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        gate_read_en[k] <= (stage_valid[1] && (stage_pass[1] == PASS_BITS'((2 * k) / LANES))) || gate_read_next;
        up_read_en[k] <= (stage_valid[1] && (stage_pass[1] == PASS_BITS'((2 * k) / LANES))) || drain_step[0];
        write_en[k] <= (stage_valid[LAST_STAGE-1] && (stage_pass[LAST_STAGE-1] == PASS_BITS'((2 * k) / LANES)))
                       || clear_next;
        clear_write[k] <= clear_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_address[k] <= stage_valid[1] ? stage_row[1] : next_drain_row;
      if (stage_valid[LAST_STAGE-1]) begin
        write_address[k] <= stage_row[LAST_STAGE-1];
      end else if (sweep_issue) begin
        write_address[k] <= sweep_count[6:0];
      end else begin
        write_address[k] <= next_drain_row;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_data
    assign gate_write_data[64*k +: 64] = clear_write[k] ? 64'd0 : gate_sum[64*k +: 64];
    assign up_write_data[64*k +: 64] = clear_write[k] ? 64'd0 : up_sum[64*k +: 64];
  end

  dwu_acc_ram u_acc_gate_0 (
    .clk     (clk),
    .rd_en   (gate_read_en[0]),
    .rd_addr (read_address[0]),
    .rd_data (gate_read_data[63:0]),
    .wr_en   (write_en[0]),
    .wr_addr (write_address[0]),
    .wr_data (gate_write_data[63:0])
  );

  dwu_acc_ram u_acc_gate_1 (
    .clk     (clk),
    .rd_en   (gate_read_en[1]),
    .rd_addr (read_address[1]),
    .rd_data (gate_read_data[127:64]),
    .wr_en   (write_en[1]),
    .wr_addr (write_address[1]),
    .wr_data (gate_write_data[127:64])
  );

  dwu_acc_ram u_acc_gate_2 (
    .clk     (clk),
    .rd_en   (gate_read_en[2]),
    .rd_addr (read_address[2]),
    .rd_data (gate_read_data[191:128]),
    .wr_en   (write_en[2]),
    .wr_addr (write_address[2]),
    .wr_data (gate_write_data[191:128])
  );

  dwu_acc_ram u_acc_gate_3 (
    .clk     (clk),
    .rd_en   (gate_read_en[3]),
    .rd_addr (read_address[3]),
    .rd_data (gate_read_data[255:192]),
    .wr_en   (write_en[3]),
    .wr_addr (write_address[3]),
    .wr_data (gate_write_data[255:192])
  );

  dwu_acc_ram u_acc_up_0 (
    .clk     (clk),
    .rd_en   (up_read_en[0]),
    .rd_addr (read_address[0]),
    .rd_data (up_read_data[63:0]),
    .wr_en   (write_en[0]),
    .wr_addr (write_address[0]),
    .wr_data (up_write_data[63:0])
  );

  dwu_acc_ram u_acc_up_1 (
    .clk     (clk),
    .rd_en   (up_read_en[1]),
    .rd_addr (read_address[1]),
    .rd_data (up_read_data[127:64]),
    .wr_en   (write_en[1]),
    .wr_addr (write_address[1]),
    .wr_data (up_write_data[127:64])
  );

  dwu_acc_ram u_acc_up_2 (
    .clk     (clk),
    .rd_en   (up_read_en[2]),
    .rd_addr (read_address[2]),
    .rd_data (up_read_data[191:128]),
    .wr_en   (write_en[2]),
    .wr_addr (write_address[2]),
    .wr_data (up_write_data[191:128])
  );

  dwu_acc_ram u_acc_up_3 (
    .clk     (clk),
    .rd_en   (up_read_en[3]),
    .rd_addr (read_address[3]),
    .rd_data (up_read_data[255:192]),
    .wr_en   (write_en[3]),
    .wr_addr (write_address[3]),
    .wr_data (up_write_data[255:192])
  );

  // READ DATA REGISTERS
  logic [3:0] read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 4'd0;
    end else begin
      read_done <= gate_read_en | up_read_en;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_data
    logic        read_clk;
    logic [63:0] gate_word;
    logic [63:0] up_word;

    dwu_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[k] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      gate_word <= gate_read_data[64*k +: 64];
      up_word <= up_read_data[64*k +: 64];
    end

    assign gate_acc[64*k +: 64] = gate_word;
    assign up_acc[64*k +: 64] = up_word;
  end

  // DRAIN OUTPUT REGISTER
  logic drain_load;
  logic drain_clk;

  assign drain_load = drain_step[2] || drain_step[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_load;
    end
  end

  dwu_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= drain_step[2] ? gate_acc : up_acc;
    drain_set <= !drain_step[2];
    drain_row <= drain_step[2] ? next_drain_row : drain_row;
    drain_tile <= drain_tile_next;
  end

  assign idle = !sweep_wait && !drain_wait && pipe_empty && (drain_step == 4'd0) && !drain_valid && (write_en == 4'd0);

  // CHECKS
  // The checks start after four cycles of reset in a row. From a random power-up
  // state the reset registers can show at most three cycles of reset that the
  // reset input did not cause, and those do not reset the units together.
  // synthesis translate_off
  int reset_cycles = 0;
  logic checks_on;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_cycles < 4)
        reset_cycles <= reset_cycles + 1;
    end else if (reset_cycles < 4) begin
      reset_cycles <= 0;
    end
  end

  assign checks_on = (reset_cycles >= 4);

  logic [LAST_STAGE:3] row_pending;

  for (genvar s = 3; s <= LAST_STAGE; s++) begin : g_pending
    assign row_pending[s] = stage_valid[s] && (stage_row[s] == stage_row[2]);
  end

  read_after_write : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    stage_valid[2] |-> (row_pending == '0))
    else $error("accumulator read of row %0d meets a pending write", stage_row[2]);

  drain_sweep_overlap : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(sweep_wait && drain_wait))
    else $error("drain and sweep overlap");

  clear_collision : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(clear_next && stage_valid[LAST_STAGE-1]))
    else $error("clear write meets an accumulation write");
  // synthesis translate_on

endmodule
