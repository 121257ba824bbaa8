// Activation buffer: four token slots in two 64x64 macros with their tags.
module dwu_act_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_tag,
  input  logic         beat_last,
  input  logic         read_en,
  input  logic [3:0]   read_word,
  output logic [127:0] read_data,      // word read two cycles earlier
  input  logic         release_slot,   // lanes issued the last read of read_slot
  output logic [1:0]   read_slot,
  output logic [3:0]   slot_full,
  output logic [31:0]  slot_tags,      // tag of slot s at bits 8s+7:8s
  output logic [3:0]   slot_last,
  output logic [2:0]   tokens_begun,   // first beats received, modulo 8
  output logic         act_credit,
  output logic         empty
);

  // WRITE POINTER
  logic [5:0] write_address;
  logic [1:0] write_slot;
  logic       first_beat;
  logic       final_beat;

  assign write_slot = write_address[5:4];
  assign first_beat = beat_valid && (write_address[3:0] == 4'd0);
  assign final_beat = beat_valid && (write_address[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      tokens_begun <= 3'd0;
    end else if (beat_valid) begin
      write_address <= write_address + 6'd1;
      tokens_begun <= tokens_begun + {2'd0, first_beat};
    end
  end

  // SLOT STATE
  logic [3:0] slot_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      slot_full <= 4'd0;
      read_slot <= 2'd0;
      act_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (first_beat && (write_slot == 2'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (release_slot && (read_slot == 2'(s))) begin
          slot_busy[s] <= 1'b0;
        end
        if (final_beat && (write_slot == 2'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (release_slot && (read_slot == 2'(s))) begin
          slot_full[s] <= 1'b0;
        end
      end
      read_slot <= read_slot + {1'b0, release_slot};
      act_credit <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (first_beat && (write_slot == 2'(s))) begin
        slot_tags[8*s +: 8] <= beat_tag;
      end
      if (final_beat && (write_slot == 2'(s))) begin
        slot_last[s] <= beat_last;
      end
    end
  end

  assign empty = (slot_busy == 4'd0) && !beat_valid;

  // MACROS
  logic [127:0] macro_data;

  dwu_act_ram u_act_buf_0 (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr ({read_slot, read_word}),
    .rd_data (macro_data[63:0]),
    .wr_en   (beat_valid),
    .wr_addr (write_address),
    .wr_data (beat_data[63:0])
  );

  dwu_act_ram u_act_buf_1 (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr ({read_slot, read_word}),
    .rd_data (macro_data[127:64]),
    .wr_en   (beat_valid),
    .wr_addr (write_address),
    .wr_data (beat_data[127:64])
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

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

  slot_overwrite : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    first_beat |-> !slot_busy[write_slot])
    else $error("activation slot %0d overwritten before its credit", write_slot);

  read_empty_slot : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    read_en |-> slot_full[read_slot])
    else $error("activation slot %0d read before it is full", read_slot);
  // synthesis translate_on

endmodule
