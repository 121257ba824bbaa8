// Drain taps, fixed-slot merges, east FIFO and the east port register.
module dwu_drain_merge #(
  parameter int SLOT_TO_DRAIN = 4,   // drain_slot register to the partition's drain output register
  parameter int DEPTH = 10
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_sync,
  input  logic              rst_late,
  input  logic              scan_en,

  // FROM THE FRAME
  input  logic              beat_valid,
  input  logic [1:0]        beat_group,
  input  logic              beat_up,
  output logic              port_free,
  output logic [1:0]        release_if_free,
  output logic [1:0]        release_if_held,

  // FROM THE PARTITIONS
  input  logic [3:0]        part_valid,
  input  logic [3:0][255:0] part_data,
  input  logic [3:0]        part_set,
  input  logic [3:0][6:0]   part_row,
  input  logic [3:0][5:0]   part_tile,

  // EAST PORT
  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [255:0]      drain_data,
  output logic [15:0]       drain_tag,

  output logic [15:0]       drained_tiles,
  output logic              busy
);

  localparam int TAP_STAGE = SLOT_TO_DRAIN;
  localparam int HALF_STAGE = SLOT_TO_DRAIN + 1;
  localparam int FINAL_STAGE = SLOT_TO_DRAIN + 2;
  localparam int STAGES = SLOT_TO_DRAIN + 3;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic       valid;
    logic [1:0] group;
    logic       up;
  } slot_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [255:0] data;
  } beat_t;

  slot_t                   slot_pipe [STAGES];

  logic [3:0]              tap_valid;
  logic [3:0]              tap_owner;        // the slot at the taps belongs to this partition
  logic [3:0][255:0]       tap_data;
  logic [3:0]              tap_set;
  logic [3:0][6:0]         tap_row;
  logic [3:0][5:0]         tap_tile;

  logic [1:0]              half_valid;
  beat_t                   half_beat [2];
  logic                    final_valid;
  beat_t                   final_beat;

  beat_t                   fifo_entry [DEPTH];
  logic [DEPTH-1:0]        write_select;     // one-hot, so no pointer decode sits in the wide paths
  logic [DEPTH-1:0]        read_select;
  beat_t                   fifo_head;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [COUNT_BITS-1:0]   count_if_free;
  logic [COUNT_BITS-1:0]   count_if_held;
  logic                    fifo_empty;
  logic                    fifo_held;
  logic                    fifo_write;
  logic                    fifo_read;
  logic                    write_if_free;
  logic                    slot_final;
  logic                    use_head;         // copy of fifo_held for the wide port mux alone

  logic                    port_valid;
  logic                    port_take;
  logic                    port_load;
  beat_t                   port_next;
  logic [3:0]              tile_done [2];

  // SLOT PIPELINE
  // Follows each frame cycle to the stage where its beat must be, so every mux below
  // selects by slot owner and never queues.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        slot_pipe[s] <= '0;
      end
    end else begin
      slot_pipe[0] <= '{valid: beat_valid, group: beat_group, up: beat_up};
      for (int s = 1; s < STAGES; s++) begin
        slot_pipe[s] <= slot_pipe[s-1];
      end
    end
  end

  // TAPS
  // The taps load in every cycle: the merges read a tap only in the cycle after
  // its valid beat, and an enable from drain_valid across the 256 bits missed
  // at SS after routing.
  for (genvar p = 0; p < 4; p++) begin : g_tap
    always_ff @(posedge clk) begin
      tap_data[p] <= part_data[p];
      tap_set[p] <= part_set[p];
      tap_row[p] <= part_row[p];
      tap_tile[p] <= part_tile[p];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tap_valid[p] <= 1'b0;
      end else begin
        tap_valid[p] <= part_valid[p];
      end
    end

  end

  // HALF MERGES
  // The owner of the slot at the taps is decoded a cycle ahead, so the wide merge
  // selects come straight from registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_owner <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tap_owner[p] <= slot_pipe[TAP_STAGE-1].valid & (slot_pipe[TAP_STAGE-1].group == 2'(p));
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       first;
    logic       take;
    logic [1:0] owner;

    assign first = tap_owner[2*h];
    assign take = (tap_owner[2*h] & tap_valid[2*h]) | (tap_owner[2*h+1] & tap_valid[2*h+1]);
    assign owner = first ? 2'(2*h) : 2'(2*h+1);

    always_ff @(posedge clk) begin
      if (take) begin
        half_beat[h].data <= first ? tap_data[2*h] : tap_data[2*h+1];
        half_beat[h].tag <= {first ? tap_tile[2*h] : tap_tile[2*h+1],
                             first ? tap_set[2*h] : tap_set[2*h+1],
                             owner,
                             first ? tap_row[2*h] : tap_row[2*h+1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        half_valid[h] <= 1'b0;
      end else begin
        half_valid[h] <= take;
      end
    end
  end

  // FINAL MERGE
  logic final_side;
  logic final_take;

  assign final_side = slot_pipe[HALF_STAGE].group[1];
  assign final_take = slot_pipe[HALF_STAGE].valid & half_valid[final_side];

  always_ff @(posedge clk) begin
    if (final_take) begin
      final_beat <= half_beat[final_side];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= final_take;
    end
  end

  // PORT AND FIFO CONTROL
  // The FIFO is bypassed while it is empty, so a beat reaches the port register one
  // cycle after the final merge whenever drain_ready is high. Everything that depends
  // on drain_ready is prepared for both of its values and only selected by it.
  assign drain_valid = port_valid & ~rst_sync & ~rst_late;
  assign port_take = drain_valid & drain_ready;
  assign port_free = ~port_valid | port_take;
  assign fifo_empty = (fifo_count == '0);
  assign fifo_read = ~fifo_empty & port_free;
  assign fifo_write = final_valid & (~fifo_empty | ~port_free);
  assign slot_final = slot_pipe[FINAL_STAGE].valid;
  assign fifo_held = ~fifo_empty;
  assign write_if_free = final_valid & fifo_held;
  assign release_if_free = {1'b0, slot_final & ~write_if_free} + {1'b0, fifo_held};
  assign release_if_held = {1'b0, slot_final & ~final_valid};
  assign count_if_free = fifo_count + COUNT_BITS'(write_if_free) - COUNT_BITS'(fifo_held);
  assign count_if_held = fifo_count + COUNT_BITS'(final_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      use_head <= 1'b0;
      fifo_count <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (port_free) begin
        port_valid <= ~fifo_empty | final_valid;
      end
      fifo_count <= port_free ? count_if_free : count_if_held;
      use_head <= (port_free ? count_if_free : count_if_held) != '0;
      if (fifo_write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (fifo_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // EAST PORT REGISTER
  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      fifo_head = fifo_head | (read_select[e] ? fifo_entry[e] : '0);
    end
  end

  assign port_next = use_head ? fifo_head : final_beat;
  assign port_load = port_free & (~fifo_empty | final_valid);

  always_ff @(posedge clk) begin
    if (port_load) begin
      drain_data <= port_next.data;
      drain_tag <= port_next.tag;
    end
  end

  // FIFO ENTRIES
  // The entry under the write pointer takes every beat that reaches the final
  // merge, kept or passed straight to the port, and the pointer moves only for a
  // kept beat. drain_ready then stays out of the clock gate enables, which it
  // missed at SS by 17 ps.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    dwu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((final_valid & write_select[e]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= final_beat;
    end

    assign fifo_entry[e] = entry;
  end

  // DRAINED TILES
  // A tile is complete once the last up row of every group has left the port. Groups
  // of two short tiles can meet at the port, so completion is kept apart by the tile
  // number's lowest bit. The count follows the port a cycle late, to keep drain_ready
  // out of the counter.
  logic       end_taken;
  logic       end_parity;
  logic [3:0] end_group;
  logic [3:0] tile_done_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_taken <= 1'b0;
    end else begin
      end_taken <= port_take & drain_tag[9] & (drain_tag[6:0] == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    end_parity <= drain_tag[10];
    end_group <= 4'b0001 << drain_tag[8:7];
  end

  assign tile_done_next = tile_done[end_parity] | end_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done[0] <= '0;
      tile_done[1] <= '0;
      drained_tiles <= '0;
    end else if (end_taken) begin
      if (&tile_done_next) begin
        tile_done[end_parity] <= '0;
        drained_tiles <= drained_tiles + 16'd1;
      end else begin
        tile_done[end_parity] <= tile_done_next;
      end
    end
  end

  assign busy = (|tap_valid) | (|half_valid) | final_valid | port_valid;

  // CHECKS
  // The checks start after four cycles of reset in a row. From a random power-up
  // state the reset registers can show at most three cycles of reset that the
  // reset input did not cause, and those do not reset the units together.
  // synthesis translate_off
  int reset_cycles = 0;
  logic checks_on;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      if (reset_cycles < 4)
        reset_cycles <= reset_cycles + 1;
    end else if (reset_cycles < 4) begin
      reset_cycles <= 0;
    end
  end

  assign checks_on = (reset_cycles >= 4);

  // A beat reaches its tap a fixed number of cycles after its slot, or not at all.
  for (genvar p = 0; p < 4; p++) begin : g_tap_check
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
        tap_valid[p] |-> slot_pipe[TAP_STAGE].valid && slot_pipe[TAP_STAGE].group == 2'(p)
                         && slot_pipe[TAP_STAGE].up == tap_set[p])
      else $error("drain beat of partition %0d outside its slot", p);
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
      (final_valid && fifo_empty && drain_ready && !rst_sync) |=> port_valid && drain_tag == $past(final_beat.tag))
    else $error("drain beat did not pass straight from the final merge to the port register");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) fifo_write |-> (fifo_count < COUNT_BITS'(DEPTH)) || fifo_read)
    else $error("drain FIFO overflow");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) fifo_write |-> $onehot(write_select))
    else $error("drain FIFO write select lost its one-hot form");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) use_head |-> $onehot(read_select))
    else $error("drain FIFO read select lost its one-hot form");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) final_valid |-> slot_pipe[FINAL_STAGE].valid)
    else $error("drain beat in the final merge without a slot");
  // synthesis translate_on

endmodule
