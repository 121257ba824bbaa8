// Partition of eight columns: activation buffer, derivative pipeline, lanes and accumulators.
module dwu_part #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  input  logic [127:0] act_data,
  input  logic [7:0]   act_tag,
  input  logic         act_last,
  output logic         act_credit,
  input  logic         grad_valid,
  input  logic [95:0]  grad_data,
  output logic         grad_credit,
  input  logic         drain_slot,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic         drain_set,
  output logic [6:0]   drain_row,
  output logic [5:0]   drain_tile,
  output logic         stat_idle,
  output logic         stat_nan,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int PASSES = 8 / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  // ACTIVATION INPUT
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_tag;
  logic         beat_last;

  dwu_act_input u_act_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_tag    (act_tag),
    .act_last   (act_last),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last)
  );

  // ACTIVATION BUFFER
  logic         buffer_read_en;
  logic [3:0]   buffer_read_word;
  logic [127:0] act_word;
  logic         release_slot;
  logic [1:0]   read_slot;
  logic [3:0]   slot_full;
  logic [31:0]  slot_tags;
  logic [3:0]   slot_last;
  logic [2:0]   tokens_begun;
  logic         buffer_empty;

  dwu_act_buffer u_act_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_tag     (beat_tag),
    .beat_last    (beat_last),
    .read_en      (buffer_read_en),
    .read_word    (buffer_read_word),
    .read_data    (act_word),
    .release_slot (release_slot),
    .read_slot    (read_slot),
    .slot_full    (slot_full),
    .slot_tags    (slot_tags),
    .slot_last    (slot_last),
    .tokens_begun (tokens_begun),
    .act_credit   (act_credit),
    .empty        (buffer_empty)
  );

  // COLUMN SEQUENCER
  logic                 start_valid;
  logic                 start_ready;
  logic                 start_mode;
  logic [383:0]         start_columns;
  logic                 result_valid;
  logic                 result_ready;
  logic [127:0]         result_dgate;
  logic [127:0]         result_dup;
  logic                 result_nan;
  logic                 coefficient_load;
  logic [127:0]         shadow_dgate;
  logic [127:0]         shadow_dup;
  logic                 acc_ready;
  logic                 sweep_request;
  logic                 issue_valid;
  logic [6:0]           issue_row;
  logic [PASS_BITS-1:0] issue_pass;
  logic                 tile_end;
  logic [5:0]           tile;
  logic                 sequencer_idle;

  dwu_col_seq #(
    .LANES (LANES)
  ) u_col_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grad_valid       (grad_valid),
    .grad_data        (grad_data),
    .grad_credit      (grad_credit),
    .tokens_begun     (tokens_begun),
    .read_slot        (read_slot),
    .slot_full        (slot_full),
    .slot_tags        (slot_tags),
    .slot_last        (slot_last),
    .buffer_read_en   (buffer_read_en),
    .buffer_read_word (buffer_read_word),
    .release_slot     (release_slot),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_mode       (start_mode),
    .start_columns    (start_columns),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_dgate     (result_dgate),
    .result_dup       (result_dup),
    .result_nan       (result_nan),
    .coefficient_load (coefficient_load),
    .shadow_dgate     (shadow_dgate),
    .shadow_dup       (shadow_dup),
    .acc_ready        (acc_ready),
    .sweep_request    (sweep_request),
    .issue_valid      (issue_valid),
    .issue_row        (issue_row),
    .issue_pass       (issue_pass),
    .tile_end         (tile_end),
    .tile             (tile),
    .stat_nan         (stat_nan),
    .idle             (sequencer_idle)
  );

  // DERIVATIVE PIPELINE
  dwu_deriv u_deriv (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_mode    (start_mode),
    .start_columns (start_columns),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_dgate  (result_dgate),
    .result_dup    (result_dup),
    .result_nan    (result_nan)
  );

  // LANES
  logic                 lane_enable;
  logic [2:0]           row_select;
  logic [PASS_BITS-1:0] pass_x;
  logic [PASS_BITS-1:0] pass_acc;
  logic [255:0]         gate_acc;
  logic [255:0]         up_acc;
  logic [255:0]         gate_sum;
  logic [255:0]         up_sum;

  dwu_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_enable      (lane_enable),
    .act_word         (act_word),
    .row_select       (row_select),
    .coefficient_load (coefficient_load),
    .shadow_dgate     (shadow_dgate),
    .shadow_dup       (shadow_dup),
    .pass_x           (pass_x),
    .pass_acc         (pass_acc),
    .gate_acc         (gate_acc),
    .up_acc           (up_acc),
    .gate_sum         (gate_sum),
    .up_sum           (up_sum)
  );

  // ACCUMULATOR CONTROL
  logic acc_idle;

  dwu_acc_ctrl #(
    .LANES (LANES)
  ) u_acc_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_pass    (issue_pass),
    .tile_end      (tile_end),
    .tile          (tile),
    .sweep_request (sweep_request),
    .acc_ready     (acc_ready),
    .lane_enable   (lane_enable),
    .row_select    (row_select),
    .pass_x        (pass_x),
    .pass_acc      (pass_acc),
    .gate_acc      (gate_acc),
    .up_acc        (up_acc),
    .gate_sum      (gate_sum),
    .up_sum        (up_sum),
    .drain_slot    (drain_slot),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_set     (drain_set),
    .drain_row     (drain_row),
    .drain_tile    (drain_tile),
    .idle          (acc_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= buffer_empty && sequencer_idle && acc_idle;
    end
  end

  // Chains are stitched after synthesis, so the scan outputs are only placeholders here.
  assign scan_out = '0;

endmodule
