// Column sequencer: gradient slots, derivative hand-off, shadow bank and row loop.
module dwu_col_seq #(
  parameter int LANES = 8,
  localparam int PASSES = 8 / LANES,
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 grad_valid,
  input  logic [95:0]          grad_data,
  output logic                 grad_credit,

  input  logic [2:0]           tokens_begun,
  input  logic [1:0]           read_slot,
  input  logic [3:0]           slot_full,
  input  logic [31:0]          slot_tags,
  input  logic [3:0]           slot_last,
  output logic                 buffer_read_en,
  output logic [3:0]           buffer_read_word,
  output logic                 release_slot,

  output logic                 start_valid,
  input  logic                 start_ready,
  output logic                 start_mode,
  output logic [383:0]         start_columns,
  input  logic                 result_valid,
  output logic                 result_ready,
  input  logic [127:0]         result_dgate,
  input  logic [127:0]         result_dup,
  input  logic                 result_nan,

  output logic                 coefficient_load,
  output logic [127:0]         shadow_dgate,
  output logic [127:0]         shadow_dup,

  input  logic                 acc_ready,
  output logic                 sweep_request,
  output logic                 issue_valid,
  output logic [6:0]           issue_row,
  output logic [PASS_BITS-1:0] issue_pass,
  output logic                 tile_end,
  output logic [5:0]           tile,

  output logic                 stat_nan,
  output logic                 idle
);

  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  // GRADIENT INPUT REGISTER
  logic        beat_valid;
  logic [95:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= grad_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= grad_data;
  end

  // RAW SLOTS
  logic [2:0]  raw_pointer;  // {slot, beat}
  logic [1:0]  raw_full;
  logic [95:0] raw_beats [2][4];
  logic        start_fire;
  logic [2:0]  started;      // tokens handed to the derivative pipeline, modulo 8

  assign start_fire = start_valid && start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_pointer <= 3'd0;
      raw_full <= 2'd0;
      grad_credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        raw_pointer <= raw_pointer + 3'd1;
      end
      for (int s = 0; s < 2; s++) begin
        if (beat_valid && (raw_pointer == {1'(s), 2'd3})) begin
          raw_full[s] <= 1'b1;
        end else if (start_fire && (started[0] == 1'(s))) begin
          raw_full[s] <= 1'b0;
        end
      end
      grad_credit <= start_fire;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_raw_slot
    for (genvar q = 0; q < 4; q++) begin : g_raw_beat
      logic        beat_clk;
      logic [95:0] beat;

      dwu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((beat_valid && (raw_pointer == {1'(s), 2'(q)})) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= beat_data;
      end

      assign raw_beats[s][q] = beat;
    end
  end

  // DERIVATIVE START
  logic [1:0] outstanding;   // tokens started and not yet in the shadow bank
  logic       result_fire;

  assign start_valid = raw_full[started[0]] && (tokens_begun != started);
  assign start_mode = slot_tags[8*started[1:0]];
  assign start_columns = {raw_beats[started[0]][3], raw_beats[started[0]][2],
                          raw_beats[started[0]][1], raw_beats[started[0]][0]};
  assign result_fire = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 3'd0;
      outstanding <= 2'd0;
    end else begin
      if (start_fire) begin
        started <= started + 3'd1;
      end
      outstanding <= outstanding + {1'b0, start_fire} - {1'b0, result_fire};
    end
  end

  // SHADOW BANK
  logic shadow_full;
  logic shadow_clk;

  assign result_ready = !shadow_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_full <= 1'b0;
      stat_nan <= 1'b0;
    end else begin
      if (result_fire) begin
        shadow_full <= 1'b1;
      end else if (coefficient_load) begin
        shadow_full <= 1'b0;
      end
      stat_nan <= result_fire && result_nan;
    end
  end

  dwu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (result_fire || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_dgate <= result_dgate;
    shadow_dup <= result_dup;
  end

  // TOKEN START
  logic                 active;
  logic [6:0]           row;
  logic [PASS_BITS-1:0] pass;
  logic                 token_last;
  logic                 final_row;
  logic                 loop_free;
  logic [7:0]           next_tag;
  logic                 next_ready;
  logic                 swept;        // the waiting token's clear sweep is done
  logic                 token_start;

  assign final_row = active && (row == 7'd127) && (pass == LAST_PASS);
  assign loop_free = !active || (final_row && !token_last);
  assign next_tag = slot_tags[8*read_slot +: 8];
  assign next_ready = loop_free && slot_full[read_slot] && acc_ready;
  assign sweep_request = next_ready && next_tag[1] && !swept;
  assign token_start = next_ready && shadow_full && (!next_tag[1] || swept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else if (token_start) begin
      swept <= 1'b0;
    end else if (sweep_request) begin
      swept <= 1'b1;
    end
  end

  // ROW LOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 7'd0;
      pass <= '0;
    end else if (token_start) begin
      active <= 1'b1;
      row <= 7'd0;
      pass <= '0;
    end else if (final_row) begin
      active <= 1'b0;
    end else if (active) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        pass <= pass + PASS_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_start) begin
      token_last <= slot_last[read_slot];
      tile <= next_tag[7:2];
    end
  end

  assign issue_valid = active;
  assign issue_row = row;
  assign issue_pass = pass;
  assign tile_end = final_row && token_last;
  assign buffer_read_en = active && (row[2:0] == 3'd0);
  assign buffer_read_word = row[6:3];
  assign release_slot = active && (row == 7'd120) && (pass == LAST_PASS);

  // COEFFICIENT LOAD
  logic [1:0] load_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay <= 2'd0;
    end else begin
      load_delay <= {load_delay[0], active && (row == 7'd0) && (pass == '0)};
    end
  end

  assign coefficient_load = load_delay[1];

  assign idle = !beat_valid && (raw_pointer[1:0] == 2'd0) && (raw_full == 2'd0) && (outstanding == 2'd0)
                && !shadow_full && !active && (load_delay == 2'd0);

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

  raw_overflow : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    beat_valid |-> !raw_full[raw_pointer[2]])
    else $error("gradient beat written into full raw slot %0d", raw_pointer[2]);

  result_order : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    result_fire |-> (outstanding != 2'd0))
    else $error("derivative result with no token started");
  // synthesis translate_on

endmodule
