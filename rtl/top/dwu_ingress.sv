// West-edge port registers, token framing, token tags and partition credits.
module dwu_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync,
  input  logic         rst_late,

  // ACTIVATION PORT
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         act_last,

  // GRADIENT PORT
  input  logic         grad_valid,
  output logic         grad_ready,
  input  logic [95:0]  grad_data,

  // MODE AND CLEAR
  input  logic         mode,
  input  logic         clear_pending,
  output logic         clear_take,

  // TO THE SPINE
  output logic         bcast_valid,
  output logic [127:0] bcast_data,
  output logic [7:0]   bcast_tag,
  output logic         bcast_last,
  output logic         gdist_valid,
  output logic [95:0]  gdist_data,
  output logic [1:0]   gdist_group,     // partition of this gradient beat

  // CREDIT RETURNS
  input  logic [3:0]   act_credit_ret,
  input  logic [3:0]   grad_credit_ret,

  // STATUS
  output logic         last_misplaced,   // one-cycle pulse
  output logic [31:0]  token_count,
  output logic         busy
);

  localparam int ACT_SLOTS = 4;
  localparam int GRAD_SLOTS = 2;

  logic       act_ready_q;
  logic       act_accept;
  logic [3:0] act_beat;
  logic       act_port_first;
  logic       act_port_end;
  logic       act_port_last;

  logic [2:0] act_credit [4];
  logic [2:0] act_credit_take [4];
  logic [2:0] act_credit_idle [4];
  logic       act_ready_take;
  logic       act_ready_idle;

  logic       grad_ready_q;
  logic       grad_accept;
  logic [3:0] grad_beat;

  logic [1:0] grad_credit [4];
  logic [1:0] grad_credit_take [4];
  logic [1:0] grad_credit_idle [4];
  logic       grad_ready_take;
  logic       grad_ready_idle;

  logic [5:0] tile;
  logic       tile_open;
  logic       tile_mode;
  logic [7:0] tag_hold;
  logic       tag_mode;
  logic [7:0] tag_new;
  logic       token_start;
  logic       token_end;
  logic [2:0] tokens_byte_full;
  logic [3:1] tokens_carry;

  // PORT HANDSHAKES
  // In reset the ready registers follow the released port gate, so they are high in
  // the last reset cycle and a beat can be taken at the first edge after the reset ends.
  assign act_ready = act_ready_q & ~rst_sync & ~rst_late;
  assign grad_ready = grad_ready_q & ~rst_sync & ~rst_late;
  assign act_accept = act_valid & act_ready;
  assign grad_accept = grad_valid & grad_ready;

  // ACTIVATION PORT REGISTER
  // The data registers load every cycle, to keep the late handshake off their enables.
  always_ff @(posedge clk) begin
    bcast_data <= act_data;
    act_port_last <= act_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_valid <= 1'b0;
      act_beat <= '0;
      act_port_first <= 1'b0;
      act_port_end <= 1'b0;
    end else begin
      bcast_valid <= act_accept;
      if (act_accept) begin
        act_beat <= act_beat + 4'd1;
        act_port_first <= (act_beat == 4'd0);
        act_port_end <= (act_beat == 4'd15);
      end
    end
  end

  // ACTIVATION CREDITS
  // Both outcomes of the port handshake are prepared from registers, and the late
  // act_valid only selects between them.
  always_comb begin
    act_ready_take = 1'b1;
    act_ready_idle = 1'b1;
    for (int p = 0; p < 4; p++) begin
      act_credit_idle[p] = act_credit[p] + {2'b00, act_credit_ret[p]};
      act_credit_take[p] = act_credit_idle[p] - {2'b00, act_beat == 4'd0};
      act_ready_take = act_ready_take & (act_credit_take[p] != 3'd0);
      act_ready_idle = act_ready_idle & (act_credit_idle[p] != 3'd0);
    end
    act_ready_take = act_ready_take | (act_beat != 4'd15);
    act_ready_idle = act_ready_idle | (act_beat != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_ready_q <= ~rst_sync;
      for (int p = 0; p < 4; p++) begin
        act_credit[p] <= 3'(ACT_SLOTS);
      end
    end else begin
      act_ready_q <= act_accept ? act_ready_take : act_ready_idle;
      for (int p = 0; p < 4; p++) begin
        act_credit[p] <= act_accept ? act_credit_take[p] : act_credit_idle[p];
      end
    end
  end

  // GRADIENT PORT REGISTER
  always_ff @(posedge clk) begin
    gdist_data <= grad_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gdist_valid <= 1'b0;
      gdist_group <= '0;
      grad_beat <= '0;
    end else begin
      gdist_valid <= grad_accept;
      if (grad_accept) begin
        gdist_group <= grad_beat[3:2];
        grad_beat <= grad_beat + 4'd1;
      end
    end
  end

  // GRADIENT CREDITS
  always_comb begin
    grad_ready_take = 1'b1;
    grad_ready_idle = 1'b1;
    for (int p = 0; p < 4; p++) begin
      grad_credit_idle[p] = grad_credit[p] + {1'b0, grad_credit_ret[p]};
      grad_credit_take[p] = grad_credit_idle[p] - {1'b0, grad_beat == 4'd0};
      grad_ready_take = grad_ready_take & (grad_credit_take[p] != 2'd0);
      grad_ready_idle = grad_ready_idle & (grad_credit_idle[p] != 2'd0);
    end
    grad_ready_take = grad_ready_take | (grad_beat != 4'd15);
    grad_ready_idle = grad_ready_idle | (grad_beat != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_ready_q <= ~rst_sync;
      for (int p = 0; p < 4; p++) begin
        grad_credit[p] <= 2'(GRAD_SLOTS);
      end
    end else begin
      grad_ready_q <= grad_accept ? grad_ready_take : grad_ready_idle;
      for (int p = 0; p < 4; p++) begin
        grad_credit[p] <= grad_accept ? grad_credit_take[p] : grad_credit_idle[p];
      end
    end
  end

  // TOKEN TAG
  // Mode and clear are sampled once, at the first beat of a token, so that every
  // partition acts on the same token.
  assign token_start = bcast_valid & act_port_first;
  assign token_end = bcast_valid & act_port_end;
  assign clear_take = token_start & clear_pending;
  assign tag_mode = (~tile_open | clear_pending) ? mode : tile_mode;
  assign tag_new = {tile, clear_pending, tag_mode};
  assign bcast_tag = act_port_first ? tag_new : tag_hold;
  assign bcast_last = act_port_last & act_port_end;
  assign last_misplaced = bcast_valid & act_port_last & ~act_port_end;
  assign tokens_carry[1] = tokens_byte_full[0];
  assign tokens_carry[2] = &tokens_byte_full[1:0];
  assign tokens_carry[3] = &tokens_byte_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile <= '0;
      tile_open <= 1'b0;
      tile_mode <= 1'b0;
      tag_hold <= '0;
      token_count <= '0;
      tokens_byte_full <= '0;
    end else begin
      if (token_start) begin
        tile_open <= 1'b1;
        tile_mode <= tag_mode;
        tag_hold <= tag_new;
      end
      // The count advances a byte at a time on registered carries, to keep a 32-bit
      // carry chain out of one cycle. Tokens end at least 16 cycles apart, so the
      // carries are always up to date when they are used.
      for (int k = 0; k < 3; k++) begin
        tokens_byte_full[k] <= (token_count[8*k +: 8] == 8'hFF);
      end
      if (token_end) begin
        token_count[7:0] <= token_count[7:0] + 8'd1;
        for (int k = 1; k < 4; k++) begin
          if (tokens_carry[k]) begin
            token_count[8*k +: 8] <= token_count[8*k +: 8] + 8'd1;
          end
        end
      end
      if (token_end & act_port_last) begin
        tile <= tile + 6'd1;
        tile_open <= 1'b0;
      end
    end
  end

  assign busy = bcast_valid | gdist_valid | (act_beat != 4'd0) | (grad_beat != 4'd0);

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

  for (genvar p = 0; p < 4; p++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) act_credit[p] <= 3'(ACT_SLOTS))
      else $error("activation credit of partition %0d above its reset value", p);
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (act_accept && act_beat == 4'd0) |-> act_credit_idle[p] != 3'd0)
      else $error("activation credit of partition %0d taken below zero", p);
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) grad_credit[p] <= 2'(GRAD_SLOTS))
      else $error("gradient credit of partition %0d above its reset value", p);
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (grad_accept && grad_beat == 4'd0) |-> grad_credit_idle[p] != 2'd0)
      else $error("gradient credit of partition %0d taken below zero", p);
  end
  // synthesis translate_on

endmodule
