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

  localparam int LAST_STAGE = 8;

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
  assign row_select = stage_row[2][2:0];
  assign pass_x = stage_pass[3];
  assign pass_acc = stage_pass[4];

  // SWEEP
  logic       sweep_wait;
  logic       sweep_run;
  logic [6:0] sweep_row;

  assign sweep_run = sweep_wait && pipe_empty;

  // The reset value of sweep_wait starts the sweep that clears both sets after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait <= 1'b1;
      sweep_row <= 7'd0;
    end else if (sweep_request) begin
      sweep_wait <= 1'b1;
    end else if (sweep_run) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_wait <= 1'b0;
      end
    end
  end

  // DRAIN SEQUENCE
  logic       drain_wait;
  logic       draining;
  logic [6:0] next_drain_row;
  logic [5:0] drain_tile_next;
  logic       gate_read;
  logic [2:0] drain_step;     // up read, clear write, up beat out

  assign draining = drain_wait && pipe_empty;
  assign gate_read = drain_slot && draining && (drain_step[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 1'b0;
      next_drain_row <= 7'd0;
      drain_step <= 3'd0;
    end else begin
      if (tile_end) begin
        drain_wait <= 1'b1;
      end else if (drain_step[1] && (next_drain_row == 7'd127)) begin
        drain_wait <= 1'b0;
      end
      if (drain_step[1]) begin
        next_drain_row <= next_drain_row + 7'd1;
      end
      drain_step <= {drain_step[1:0], gate_read};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      drain_tile_next <= tile;
    end
  end

  assign acc_ready = !sweep_wait && !drain_wait;

  // MACRO PORTS
  logic [3:0]   gate_read_en;
  logic [3:0]   up_read_en;
  logic [6:0]   read_address;
  logic [3:0]   accumulate_read;
  logic [3:0]   accumulate_write;
  logic         clear_write;
  logic [6:0]   write_address;
  logic [255:0] gate_write_data;
  logic [255:0] up_write_data;
  logic [255:0] gate_read_data;
  logic [255:0] up_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_enable
    assign accumulate_read[k] = stage_valid[2] && (stage_pass[2] == PASS_BITS'((2 * k) / LANES));
    assign accumulate_write[k] = stage_valid[LAST_STAGE]
                                 && (stage_pass[LAST_STAGE] == PASS_BITS'((2 * k) / LANES));
    assign gate_read_en[k] = accumulate_read[k] || gate_read;
    assign up_read_en[k] = accumulate_read[k] || drain_step[0];
  end

  assign read_address = draining ? next_drain_row : stage_row[2];
  assign clear_write = sweep_run || drain_step[1];
  assign write_address = sweep_run ? sweep_row : (drain_step[1] ? next_drain_row : stage_row[LAST_STAGE]);
  assign gate_write_data = clear_write ? '0 : gate_sum;
  assign up_write_data = clear_write ? '0 : up_sum;

  dwu_acc_ram u_acc_gate_0 (
    .clk     (clk),
    .rd_en   (gate_read_en[0]),
    .rd_addr (read_address),
    .rd_data (gate_read_data[63:0]),
    .wr_en   (accumulate_write[0] || clear_write),
    .wr_addr (write_address),
    .wr_data (gate_write_data[63:0])
  );

  dwu_acc_ram u_acc_gate_1 (
    .clk     (clk),
    .rd_en   (gate_read_en[1]),
    .rd_addr (read_address),
    .rd_data (gate_read_data[127:64]),
    .wr_en   (accumulate_write[1] || clear_write),
    .wr_addr (write_address),
    .wr_data (gate_write_data[127:64])
  );

  dwu_acc_ram u_acc_gate_2 (
    .clk     (clk),
    .rd_en   (gate_read_en[2]),
    .rd_addr (read_address),
    .rd_data (gate_read_data[191:128]),
    .wr_en   (accumulate_write[2] || clear_write),
    .wr_addr (write_address),
    .wr_data (gate_write_data[191:128])
  );

  dwu_acc_ram u_acc_gate_3 (
    .clk     (clk),
    .rd_en   (gate_read_en[3]),
    .rd_addr (read_address),
    .rd_data (gate_read_data[255:192]),
    .wr_en   (accumulate_write[3] || clear_write),
    .wr_addr (write_address),
    .wr_data (gate_write_data[255:192])
  );

  dwu_acc_ram u_acc_up_0 (
    .clk     (clk),
    .rd_en   (up_read_en[0]),
    .rd_addr (read_address),
    .rd_data (up_read_data[63:0]),
    .wr_en   (accumulate_write[0] || clear_write),
    .wr_addr (write_address),
    .wr_data (up_write_data[63:0])
  );

  dwu_acc_ram u_acc_up_1 (
    .clk     (clk),
    .rd_en   (up_read_en[1]),
    .rd_addr (read_address),
    .rd_data (up_read_data[127:64]),
    .wr_en   (accumulate_write[1] || clear_write),
    .wr_addr (write_address),
    .wr_data (up_write_data[127:64])
  );

  dwu_acc_ram u_acc_up_2 (
    .clk     (clk),
    .rd_en   (up_read_en[2]),
    .rd_addr (read_address),
    .rd_data (up_read_data[191:128]),
    .wr_en   (accumulate_write[2] || clear_write),
    .wr_addr (write_address),
    .wr_data (up_write_data[191:128])
  );

  dwu_acc_ram u_acc_up_3 (
    .clk     (clk),
    .rd_en   (up_read_en[3]),
    .rd_addr (read_address),
    .rd_data (up_read_data[255:192]),
    .wr_en   (accumulate_write[3] || clear_write),
    .wr_addr (write_address),
    .wr_data (up_write_data[255:192])
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    gate_acc <= gate_read_data;
    up_acc <= up_read_data;
  end

  // DRAIN OUTPUT REGISTER
  logic drain_load;
  logic drain_clk;

  assign drain_load = drain_step[1] || drain_step[2];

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
    drain_data <= drain_step[1] ? gate_acc : up_acc;
    drain_set <= !drain_step[1];
    drain_row <= drain_step[1] ? next_drain_row : drain_row;
    drain_tile <= drain_tile_next;
  end

  assign idle = !sweep_wait && !drain_wait && pipe_empty && (drain_step == 3'd0) && !drain_valid;

  // CHECKS
  logic [LAST_STAGE:3] row_pending;

  for (genvar s = 3; s <= LAST_STAGE; s++) begin : g_pending
    assign row_pending[s] = stage_valid[s] && (stage_row[s] == stage_row[2]);
  end

  read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[2] |-> (row_pending == '0))
    else $error("accumulator read of row %0d meets a pending write", stage_row[2]);

  drain_sweep_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(sweep_wait && drain_wait))
    else $error("drain and sweep overlap");

  clear_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(clear_write && stage_valid[LAST_STAGE]))
    else $error("clear write meets an accumulation write");

endmodule
