// Unit bench of the activation-derivative pipeline against model vectors.
module deriv_tb;

  localparam int COUNT = 2008;
  localparam int SUSTAINED = 400;       // tokens with both sides always ready
  localparam int STALLED = 1200;        // tokens from here on see long result stalls
  localparam int LATENCY_LIMIT = 240;
  localparam int INTERVAL_LIMIT = 128;
  localparam int WATCHDOG = 2000000;

  logic [647:0] vectors [COUNT];  // {mode, columns, dgate, dup, nan}
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start_valid = 1'b0;
  logic         start_ready;
  logic         start_mode;
  logic [383:0] start_columns;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [127:0] result_dgate;
  logic [127:0] result_dup;
  logic         result_nan;

  dwu_deriv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  always #1 clk = ~clk;

  int          cycle = 0;
  int          sent = 0;
  int          received = 0;
  int          errors = 0;
  int          start_cycle [COUNT];
  int          latency_max = 0;
  int          first_start = 0;
  int          last_start = 0;
  int          stall_left = 0;
  logic [647:0] expected;
  logic [127:0] held_dgate;
  logic [127:0] held_dup;
  logic         holding = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS AND CHECK
  // Inputs change after the falling edge, where the handshakes of the next rising edge are
  // already decided.
  initial begin
    $readmemh("tests/unit/deriv/tokens.hex", vectors);
    start_mode = 1'b0;
    start_columns = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (received < COUNT) begin
      @(negedge clk);

      // NEXT INPUTS
      if (sent < COUNT && (sent < SUSTAINED || $urandom_range(3) != 0)) begin
        start_valid = 1'b1;
        start_mode = vectors[sent][644];
        start_columns = vectors[sent][643:260];
      end else begin
        start_valid = 1'b0;
        start_mode = 1'bx;
        start_columns = 'x;
      end

      if (received < SUSTAINED) begin
        result_ready = 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        result_ready = 1'b0;
      end else if (received >= STALLED && $urandom_range(200) == 0) begin
        stall_left = $urandom_range(1000, 100);
        result_ready = 1'b0;
      end else begin
        result_ready = $urandom_range(3) != 0;
      end

      // HANDSHAKES AT THE NEXT EDGE
      if (result_valid && result_ready) begin
        expected = vectors[received];
        if (result_dgate != expected[259:132] || result_dup != expected[131:4]
            || result_nan != expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH token %0d mode %0d: dgate %h dup %h nan %b, expected %h %h %b",
                     received, expected[644], result_dgate, result_dup, result_nan,
                     expected[259:132], expected[131:4], expected[0]);
          end
        end
        if (received < SUSTAINED && cycle - start_cycle[received] > latency_max) begin
          latency_max = cycle - start_cycle[received];
        end
        received++;
        holding = 1'b0;
      end else if (result_valid) begin
        if (holding && (result_dgate != held_dgate || result_dup != held_dup)) begin
          errors++;
          $display("ERROR result changed while waiting, token %0d", received);
        end
        holding = 1'b1;
        held_dgate = result_dgate;
        held_dup = result_dup;
      end

      if (start_valid && start_ready) begin
        start_cycle[sent] = cycle;
        if (sent == 0) begin
          first_start = cycle;
        end
        if (sent == SUSTAINED - 1) begin
          last_start = cycle;
        end
        sent++;
      end

      if (cycle > WATCHDOG) begin
        $display("BENCH FAIL: watchdog after %0d tokens", received);
        $finish;
      end
    end

    // FIGURES
    $display("latency %0d cycles from start to result", latency_max);
    $display("interval %0d cycles per token, sustained", (last_start - first_start) / (SUSTAINED - 1));
    if (latency_max > LATENCY_LIMIT) begin
      errors++;
      $display("ERROR latency over %0d cycles", LATENCY_LIMIT);
    end
    if ((last_start - first_start) > INTERVAL_LIMIT * (SUSTAINED - 1)) begin
      errors++;
      $display("ERROR interval over %0d cycles per token", INTERVAL_LIMIT);
    end

    if (errors == 0) begin
      $display("%0d tokens checked", COUNT);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
