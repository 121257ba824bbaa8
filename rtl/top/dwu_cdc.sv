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
  input  logic        fabric_rst_sync,
  input  logic        fabric_mode,
  input  logic        fabric_clear_cmd,  // one-cycle pulse from a CMD write
  output logic        fabric_clear_pending,
  output logic        fabric_core_ready,
  output logic        fabric_busy,
  output logic [15:0] fabric_tiles,
  output logic [31:0] fabric_tokens,
  output logic [1:0]  fabric_errors      // one-cycle pulses
);

  function automatic logic [2:0] gray_next(input logic [2:0] gray);
    logic [2:0] binary;
    binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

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
  // Each CMD write steps a Gray count, once the core holds the mode written before
  // it. The core marks a clear pending on every step that it sees and the next token
  // takes it, so writes that reach the core before that token share one marker and a
  // write that reaches it after the take makes a new one.
  localparam int CLEAR_ECHO_WAIT = 6;
  localparam int CLEAR_RECENT = 6;

  logic [2:0] clear_count;
  logic       clear_wanted;
  logic       clear_step;
  logic       clear_live;
  logic       clear_live_late;
  logic [2:0] clear_echo_wait;
  logic       clear_echo_live;
  logic [2:0] clear_recent;
  logic       clear_held;
  logic       clear_held_fabric;
  logic [2:0] clear_count_core;
  logic [2:0] clear_count_seen;
  logic       clear_live_core;
  logic       clear_new;

  assign clear_step = (fabric_clear_cmd | clear_wanted) & mode_taken & clear_live & ~fabric_rst_sync;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      clear_wanted <= 1'b0;
      clear_echo_wait <= '0;
      clear_echo_live <= 1'b0;
      clear_recent <= '0;
    end else begin
      clear_wanted <= (fabric_clear_cmd | clear_wanted) & ~clear_step;
      clear_echo_live <= (clear_echo_wait == 3'(CLEAR_ECHO_WAIT));
      if (clear_echo_wait != 3'(CLEAR_ECHO_WAIT)) begin
        clear_echo_wait <= clear_echo_wait + 3'd1;
      end
      if (clear_step) begin
        clear_recent <= 3'(CLEAR_RECENT);
      end else if (clear_recent != '0) begin
        clear_recent <= clear_recent - 3'd1;
      end
    end
  end

  // A fabric reset drops pending clears by taking clear_live low from the first
  // edge of the synchronized reset, one cycle ahead of the register reset, and it
  // rises at the edge at which the register block leaves reset, in time for its
  // first write. Only a reset long enough to hold clear_live low for two cycles
  // returns the count to zero, while the core ignores it and a cycle or more
  // before clear_live rises.
  always_ff @(posedge hclk) begin
    clear_live <= ~fabric_rst_sync;
    clear_live_late <= clear_live;
  end

  always_ff @(posedge hclk) begin
    if (fabric_rst_sync & ~clear_live & ~clear_live_late) begin
      clear_count <= '0;
    end else if (clear_step) begin
      clear_count <= gray_next(clear_count);
    end
  end

  dwu_sync #(.WIDTH(3)) u_clear_count_sync (
    .clk      (clk),
    .data_in  (clear_count),
    .data_out (clear_count_core)
  );

  dwu_sync #(.WIDTH(1)) u_clear_live_sync (
    .clk      (clk),
    .data_in  (clear_live),
    .data_out (clear_live_core)
  );

  // The pending marker has no core reset, so a clear survives a core reset and is
  // carried by the first token after it.
  assign clear_new = (clear_count_core != clear_count_seen);
  assign core_clear_pending = clear_live_core & (clear_held | clear_new);

  always_ff @(posedge clk) begin
    clear_count_seen <= clear_count_core;
    clear_held <= clear_live_core & ~core_clear_take & (clear_held | clear_new);
  end

  dwu_sync #(.WIDTH(1)) u_clear_held_sync (
    .clk      (hclk),
    .data_in  (clear_held),
    .data_out (clear_held_fabric)
  );

  // STATUS shows a write from the CMD write on. The marker's echo takes over once a
  // step has had time to reach the core and return. After a fabric reset the echo
  // is ignored until a marker dropped by the reset has had time to return as well.
  assign fabric_clear_pending = clear_wanted | (clear_recent != '0) | (clear_echo_live & clear_held_fabric);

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

  // Fabric-side copies of core state take no fabric reset, so TILES and TOKENS read
  // the core's counts through a fabric reset alone.
  always_ff @(posedge hclk) begin
    ready_hold <= fabric_core_ready;
    tiles_gray_held <= tiles_gray_fabric;
    tokens_gray_held <= tokens_gray_fabric;
    fabric_tiles <= (ready_hold & fabric_core_ready) ? tiles_binary : '0;
    fabric_tokens <= (ready_hold & fabric_core_ready) ? tokens_binary : '0;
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
