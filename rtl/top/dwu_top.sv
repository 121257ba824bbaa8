// Top level of the gated-MLP gradient unit: spine logic, registers and four partitions.
module dwu_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // ACTIVATION STREAM
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         act_last,

  // GRADIENT STREAM
  input  logic         grad_valid,
  output logic         grad_ready,
  input  logic [95:0]  grad_data,

  // REGISTERS
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // DRAIN STREAM
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [15:0]  drain_tag,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [64:0]  scan_in,
  output logic [64:0]  scan_out
);

  // Edges from the drain_slot register to the partition's drain output register, and
  // the FIFO depth that keeps the port busy every cycle over that round trip.
  localparam int SLOT_TO_DRAIN = 4;
  localparam int DRAIN_DEPTH = SLOT_TO_DRAIN + 6;

  logic       west_rst;
  logic       west_rst_late;
  logic       east_rst;
  logic       east_rst_late;
  logic [4:0] core_rst;          // ingress, broadcast, distribution, drain, crossings
  logic [3:0] part_rst_n;
  logic       fabric_rst_sync;
  logic       fabric_rst;

  // RESETS
  dwu_reset_ctrl u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .west_rst        (west_rst),
    .west_rst_late   (west_rst_late),
    .east_rst        (east_rst),
    .east_rst_late   (east_rst_late),
    .core_rst        (core_rst),
    .part_rst_n      (part_rst_n),
    .fabric_rst_sync (fabric_rst_sync),
    .fabric_rst      (fabric_rst)
  );

  // REGISTER BLOCK AND CROSSINGS
  logic        fabric_mode;
  logic        fabric_clear_cmd;
  logic        fabric_clear_pending;
  logic        fabric_core_ready;
  logic        fabric_busy;
  logic [15:0] fabric_tiles;
  logic [31:0] fabric_tokens;
  logic [1:0]  fabric_errors;
  logic        core_mode;
  logic        core_clear_pending;
  logic        core_clear_take;
  logic        core_busy;
  logic [15:0] drained_tiles;
  logic [31:0] token_count;
  logic [1:0]  core_errors;

  dwu_ahb_regs u_regs (
    .hclk          (hclk),
    .rst           (fabric_rst),
    .rst_sync      (fabric_rst_sync),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .mode          (fabric_mode),
    .clear_cmd     (fabric_clear_cmd),
    .clear_pending (fabric_clear_pending),
    .core_ready    (fabric_core_ready),
    .busy          (fabric_busy),
    .tiles         (fabric_tiles),
    .tokens        (fabric_tokens),
    .core_errors   (fabric_errors)
  );

  dwu_cdc u_cdc (
    .clk                  (clk),
    .core_rst             (core_rst[4]),
    .core_rst_sync        (west_rst),
    .core_mode            (core_mode),
    .core_clear_pending   (core_clear_pending),
    .core_clear_take      (core_clear_take),
    .core_busy            (core_busy),
    .core_tiles           (drained_tiles),
    .core_tokens          (token_count),
    .core_errors          (core_errors),
    .hclk                 (hclk),
    .fabric_rst           (fabric_rst),
    .fabric_rst_sync      (fabric_rst_sync),
    .fabric_mode          (fabric_mode),
    .fabric_clear_cmd     (fabric_clear_cmd),
    .fabric_clear_pending (fabric_clear_pending),
    .fabric_core_ready    (fabric_core_ready),
    .fabric_busy          (fabric_busy),
    .fabric_tiles         (fabric_tiles),
    .fabric_tokens        (fabric_tokens),
    .fabric_errors        (fabric_errors)
  );

  // INGRESS
  logic         bcast_valid;
  logic [127:0] bcast_data;
  logic [7:0]   bcast_tag;
  logic         bcast_last;
  logic         gdist_valid;
  logic [95:0]  gdist_data;
  logic [1:0]   gdist_group;
  logic [3:0]   act_credit_ret;
  logic [3:0]   grad_credit_ret;
  logic         last_misplaced;
  logic         ingress_busy;

  dwu_ingress u_ingress (
    .clk             (clk),
    .rst             (core_rst[0]),
    .rst_sync        (west_rst),
    .rst_late        (west_rst_late),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .act_last        (act_last),
    .grad_valid      (grad_valid),
    .grad_ready      (grad_ready),
    .grad_data       (grad_data),
    .mode            (core_mode),
    .clear_pending   (core_clear_pending),
    .clear_take      (core_clear_take),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .bcast_tag       (bcast_tag),
    .bcast_last      (bcast_last),
    .gdist_valid     (gdist_valid),
    .gdist_data      (gdist_data),
    .gdist_group     (gdist_group),
    .act_credit_ret  (act_credit_ret),
    .grad_credit_ret (grad_credit_ret),
    .last_misplaced  (last_misplaced),
    .token_count     (token_count),
    .busy            (ingress_busy)
  );

  // BROADCAST AND DISTRIBUTION
  logic [3:0]         part_act_valid;
  logic [3:0][127:0]  part_act_data;
  logic [3:0][7:0]    part_act_tag;
  logic [3:0]         part_act_last;
  logic [3:0]         part_act_credit;
  logic [3:0]         part_grad_valid;
  logic [3:0][95:0]   part_grad_data;
  logic [3:0]         part_grad_credit;
  logic               bcast_busy;
  logic               gdist_busy;

  dwu_act_broadcast u_act_bcast (
    .clk         (clk),
    .rst         (core_rst[1]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .bcast_tag   (bcast_tag),
    .bcast_last  (bcast_last),
    .part_valid  (part_act_valid),
    .part_data   (part_act_data),
    .part_tag    (part_act_tag),
    .part_last   (part_act_last),
    .part_credit (part_act_credit),
    .credit_ret  (act_credit_ret),
    .busy        (bcast_busy)
  );

  dwu_grad_dist u_grad_dist (
    .clk         (clk),
    .rst         (core_rst[2]),
    .gdist_valid (gdist_valid),
    .gdist_data  (gdist_data),
    .gdist_group (gdist_group),
    .part_valid  (part_grad_valid),
    .part_data   (part_grad_data),
    .part_credit (part_grad_credit),
    .credit_ret  (grad_credit_ret),
    .busy        (gdist_busy)
  );

  // DRAIN
  logic [3:0]         part_drain_slot;
  logic [3:0]         part_drain_valid;
  logic [3:0][255:0]  part_drain_data;
  logic [3:0]         part_drain_set;
  logic [3:0][6:0]    part_drain_row;
  logic [3:0][5:0]    part_drain_tile;
  logic               beat_valid;
  logic [1:0]         beat_group;
  logic               beat_up;
  logic               port_free;
  logic [1:0]         release_if_free;
  logic [1:0]         release_if_held;
  logic               drain_busy;

  dwu_drain_frame #(
    .DEPTH (DRAIN_DEPTH)
  ) u_drain_frame (
    .clk             (clk),
    .rst             (core_rst[3]),
    .port_free       (port_free),
    .release_if_free (release_if_free),
    .release_if_held (release_if_held),
    .drain_slot      (part_drain_slot),
    .beat_valid      (beat_valid),
    .beat_group      (beat_group),
    .beat_up         (beat_up)
  );

  dwu_drain_merge #(
    .SLOT_TO_DRAIN (SLOT_TO_DRAIN),
    .DEPTH         (DRAIN_DEPTH)
  ) u_drain_merge (
    .clk             (clk),
    .rst             (core_rst[3]),
    .rst_sync        (east_rst),
    .rst_late        (east_rst_late),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_group      (beat_group),
    .beat_up         (beat_up),
    .port_free       (port_free),
    .release_if_free (release_if_free),
    .release_if_held (release_if_held),
    .part_valid      (part_drain_valid),
    .part_data       (part_drain_data),
    .part_set        (part_drain_set),
    .part_row        (part_drain_row),
    .part_tile       (part_drain_tile),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_tag       (drain_tag),
    .drained_tiles   (drained_tiles),
    .busy            (drain_busy)
  );

  // PARTITION STATUS
  logic [3:0] part_idle;
  logic [3:0] part_nan;
  logic [3:0] idle_tap;
  logic [3:0] nan_tap;

  always_ff @(posedge clk) begin
    if (core_rst[4]) begin
      idle_tap <= '0;
      nan_tap <= '0;
    end else begin
      idle_tap <= part_idle;
      nan_tap <= part_nan;
    end
  end

  assign core_busy = ingress_busy | bcast_busy | gdist_busy | drain_busy | ~(&idle_tap);
  assign core_errors = {|nan_tap, last_misplaced};

  // PARTITIONS
  logic [3:0][15:0] part_scan_out;

  dwu_part u_part_nw (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .act_valid   (part_act_valid[0]),
    .act_data    (part_act_data[0]),
    .act_tag     (part_act_tag[0]),
    .act_last    (part_act_last[0]),
    .act_credit  (part_act_credit[0]),
    .grad_valid  (part_grad_valid[0]),
    .grad_data   (part_grad_data[0]),
    .grad_credit (part_grad_credit[0]),
    .drain_slot  (part_drain_slot[0]),
    .drain_valid (part_drain_valid[0]),
    .drain_data  (part_drain_data[0]),
    .drain_set   (part_drain_set[0]),
    .drain_row   (part_drain_row[0]),
    .drain_tile  (part_drain_tile[0]),
    .stat_idle   (part_idle[0]),
    .stat_nan    (part_nan[0]),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[0])
  );

  dwu_part u_part_sw (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .act_valid   (part_act_valid[1]),
    .act_data    (part_act_data[1]),
    .act_tag     (part_act_tag[1]),
    .act_last    (part_act_last[1]),
    .act_credit  (part_act_credit[1]),
    .grad_valid  (part_grad_valid[1]),
    .grad_data   (part_grad_data[1]),
    .grad_credit (part_grad_credit[1]),
    .drain_slot  (part_drain_slot[1]),
    .drain_valid (part_drain_valid[1]),
    .drain_data  (part_drain_data[1]),
    .drain_set   (part_drain_set[1]),
    .drain_row   (part_drain_row[1]),
    .drain_tile  (part_drain_tile[1]),
    .stat_idle   (part_idle[1]),
    .stat_nan    (part_nan[1]),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[1])
  );

  dwu_part u_part_ne (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .act_valid   (part_act_valid[2]),
    .act_data    (part_act_data[2]),
    .act_tag     (part_act_tag[2]),
    .act_last    (part_act_last[2]),
    .act_credit  (part_act_credit[2]),
    .grad_valid  (part_grad_valid[2]),
    .grad_data   (part_grad_data[2]),
    .grad_credit (part_grad_credit[2]),
    .drain_slot  (part_drain_slot[2]),
    .drain_valid (part_drain_valid[2]),
    .drain_data  (part_drain_data[2]),
    .drain_set   (part_drain_set[2]),
    .drain_row   (part_drain_row[2]),
    .drain_tile  (part_drain_tile[2]),
    .stat_idle   (part_idle[2]),
    .stat_nan    (part_nan[2]),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[2])
  );

  dwu_part u_part_se (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .act_valid   (part_act_valid[3]),
    .act_data    (part_act_data[3]),
    .act_tag     (part_act_tag[3]),
    .act_last    (part_act_last[3]),
    .act_credit  (part_act_credit[3]),
    .grad_valid  (part_grad_valid[3]),
    .grad_data   (part_grad_data[3]),
    .grad_credit (part_grad_credit[3]),
    .drain_slot  (part_drain_slot[3]),
    .drain_valid (part_drain_valid[3]),
    .drain_data  (part_drain_data[3]),
    .drain_set   (part_drain_set[3]),
    .drain_row   (part_drain_row[3]),
    .drain_tile  (part_drain_tile[3]),
    .stat_idle   (part_idle[3]),
    .stat_nan    (part_nan[3]),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (part_scan_out[3])
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
