// Eight-cycle drain frame that hands out partition drain slots against space in the east FIFO.
module dwu_drain_frame #(
  parameter int DEPTH = 10
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_free,        // late: the east port register can load this cycle
  input  logic [1:0] release_if_free,  // reserved beats given back if it can
  input  logic [1:0] release_if_held,  // and if it cannot
  output logic [3:0] drain_slot,       // to the partitions, one register each
  output logic       beat_valid,       // a beat may come back for this cycle of the frame
  output logic [1:0] beat_group,
  output logic       beat_up
);

  localparam int RESERVED_BITS = $clog2(DEPTH + 1);

  logic [2:0]               frame;
  logic [RESERVED_BITS-1:0] reserved;
  logic                     issue;
  logic                     advance;
  logic [RESERVED_BITS-1:0] reserved_issued;
  logic [RESERVED_BITS-1:0] reserved_free;
  logic [RESERVED_BITS-1:0] reserved_held;

  // SLOT ISSUE
  // A slot is issued only on the even cycle of its pair, and only while the FIFO can
  // hold both of its beats on top of every beat already reserved. The odd cycle always
  // follows, because the partition reads the up set one cycle after the gate set.
  assign issue = ~frame[0] & (reserved <= RESERVED_BITS'(DEPTH - 2));
  assign advance = issue | frame[0];

  // Both outcomes of the drain port handshake are prepared, so drain_ready only selects.
  assign reserved_issued = reserved + (issue ? RESERVED_BITS'(2) : '0);
  assign reserved_free = reserved_issued - RESERVED_BITS'(release_if_free);
  assign reserved_held = reserved_issued - RESERVED_BITS'(release_if_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
      reserved <= '0;
      drain_slot <= '0;
      beat_valid <= 1'b0;
      beat_group <= '0;
      beat_up <= 1'b0;
    end else begin
      if (advance) begin
        frame <= frame + 3'd1;
      end
      reserved <= port_free ? reserved_free : reserved_held;
      for (int p = 0; p < 4; p++) begin
        drain_slot[p] <= issue & (frame[2:1] == 2'(p));
      end
      beat_valid <= advance;
      beat_group <= frame[2:1];
      beat_up <= frame[0];
    end
  end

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

  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) reserved <= RESERVED_BITS'(DEPTH))
    else $error("drain frame reserved more beats than the FIFO holds");
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) RESERVED_BITS'(port_free ? release_if_free : release_if_held) <= reserved)
    else $error("drain frame released a beat it never reserved");
  // synthesis translate_on

endmodule
