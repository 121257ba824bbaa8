// Crossings between the fabric clock (hclk) and the core clock (clk).
module dwu_cdc (
  // CORE SIDE
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_rst_sync,
  output logic        core_mode,
  output logic        core_clear_pending,
  input  logic        core_clear_take,
  input  logic        core_busy,
  input  logic [15:0] core_tiles,
  input  logic [31:0] core_tokens,
  input  logic [1:0]  core_errors,       // one-cycle pulses: {NaN gradient, misplaced act_last}

  // FABRIC SIDE
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        fabric_mode,
  input  logic        fabric_clear_cmd,  // one-cycle pulse from a CMD write
  output logic        fabric_clear_pending,
  output logic        fabric_core_ready,
  output logic        fabric_busy,
  output logic [15:0] fabric_tiles,
  output logic [31:0] fabric_tokens,
  output logic [1:0]  fabric_errors      // one-cycle pulses
);

  // MODE
  dwu_sync #(.WIDTH(1)) u_mode_sync (
    .clk      (clk),
    .data_in  (fabric_mode),
    .data_out (core_mode)
  );

  // The core's mode is synchronized back, and a clear request rises only once it
  // matches the register. The core therefore holds the mode written before a CMD write
  // when the clear arrives, whichever synchronizer resolves first.
  logic mode_echo;
  logic mode_taken;

  dwu_sync #(.WIDTH(1)) u_mode_echo_sync (
    .clk      (hclk),
    .data_in  (core_mode),
    .data_out (mode_echo)
  );

  assign mode_taken = (mode_echo == fabric_mode);

  // CLEAR COMMAND
  // Four-phase handshake. The request rises at the CMD write itself, or later while
  // the mode is still crossing, and the core acknowledges only when it attaches the
  // clear to a token. A CMD write while a clear is pending merges with it.
  logic clear_request;
  logic clear_request_core;
  logic clear_ack;
  logic clear_ack_fabric;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      fabric_clear_pending <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (fabric_clear_pending) begin
        fabric_clear_pending <= ~(clear_request & clear_ack_fabric);
      end else begin
        fabric_clear_pending <= fabric_clear_cmd;
      end
      if (clear_request) begin
        clear_request <= ~clear_ack_fabric;
      end else begin
        clear_request <= (fabric_clear_cmd | fabric_clear_pending) & mode_taken & ~clear_ack_fabric;
      end
    end
  end

  dwu_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk      (clk),
    .data_in  (clear_request),
    .data_out (clear_request_core)
  );

  // The acknowledge has no reset. A core reset must neither drop a clear that is still
  // pending nor raise a delivered one again, and it falls with the request in any case.
  always_ff @(posedge clk) begin
    clear_ack <= core_clear_take | (clear_ack & clear_request_core);
  end

  assign core_clear_pending = clear_request_core & ~clear_ack;

  dwu_sync #(.WIDTH(1)) u_clear_ack_sync (
    .clk      (hclk),
    .data_in  (clear_ack),
    .data_out (clear_ack_fabric)
  );

  // CORE STATUS AND COUNTS
  // Counts cross in Gray code. A core reset clears them in one step, so the fabric side
  // holds them at zero while the core is not ready, one stage ahead of the counts.
  logic        core_ready;
  logic        busy_core;
  logic [15:0] tiles_gray;
  logic [31:0] tokens_gray;
  logic [1:0]  status_fabric;
  logic        ready_hold;
  logic [15:0] tiles_gray_fabric;
  logic [31:0] tokens_gray_fabric;
  logic [15:0] tiles_gray_held;
  logic [31:0] tokens_gray_held;
  logic [15:0] tiles_binary;
  logic [31:0] tokens_binary;

  always_ff @(posedge clk) begin
    core_ready <= ~core_rst_sync;
    busy_core <= core_busy;
    tiles_gray <= core_tiles ^ (core_tiles >> 1);
    tokens_gray <= core_tokens ^ (core_tokens >> 1);
  end

  dwu_sync #(.WIDTH(2)) u_status_sync (
    .clk      (hclk),
    .data_in  ({busy_core, core_ready}),
    .data_out (status_fabric)
  );

  dwu_sync #(.WIDTH(48)) u_count_sync (
    .clk      (hclk),
    .data_in  ({tokens_gray, tiles_gray}),
    .data_out ({tokens_gray_fabric, tiles_gray_fabric})
  );

  assign fabric_core_ready = status_fabric[0];
  assign fabric_busy = status_fabric[1];

  for (genvar i = 0; i < 16; i++) begin : g_tiles_binary
    assign tiles_binary[i] = ^tiles_gray_held[15:i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_tokens_binary
    assign tokens_binary[i] = ^tokens_gray_held[31:i];
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      ready_hold <= 1'b0;
      tiles_gray_held <= '0;
      tokens_gray_held <= '0;
      fabric_tiles <= '0;
      fabric_tokens <= '0;
    end else begin
      ready_hold <= fabric_core_ready;
      tiles_gray_held <= tiles_gray_fabric;
      tokens_gray_held <= tokens_gray_fabric;
      fabric_tiles <= (ready_hold & fabric_core_ready) ? tiles_binary : '0;
      fabric_tokens <= (ready_hold & fabric_core_ready) ? tokens_binary : '0;
    end
  end

  // ERROR EVENTS
  // Events collect in the core and cross as a held word qualified by a four-phase
  // handshake. The fabric acknowledge has no reset, so a fabric reset cannot raise an
  // event a second time.
  logic [1:0] error_pending;
  logic [1:0] error_word;
  logic       error_request;
  logic       error_ack_core;
  logic       error_request_fabric;
  logic       error_ack;
  logic       error_idle;

  assign error_idle = ~error_request & ~error_ack_core;

  always_ff @(posedge clk) begin
    if (error_idle & (|error_pending)) begin
      error_word <= error_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_pending <= '0;
      error_request <= 1'b0;
    end else begin
      if (error_idle & (|error_pending)) begin
        error_pending <= core_errors;
        error_request <= 1'b1;
      end else begin
        error_pending <= error_pending | core_errors;
        if (error_ack_core) begin
          error_request <= 1'b0;
        end
      end
    end
  end

  dwu_sync #(.WIDTH(1)) u_error_request_sync (
    .clk      (hclk),
    .data_in  (error_request),
    .data_out (error_request_fabric)
  );

  always_ff @(posedge hclk) begin
    error_ack <= error_request_fabric;
  end

  assign fabric_errors = (error_request_fabric & ~error_ack) ? error_word : 2'b00;

  dwu_sync #(.WIDTH(1)) u_error_ack_sync (
    .clk      (clk),
    .data_in  (error_ack),
    .data_out (error_ack_core)
  );

endmodule
