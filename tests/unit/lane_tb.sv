// Unit bench of one accumulator lane against model vectors.
module lane_tb;

  localparam int COUNT = 8000;
  localparam int LATENCY = 6;

  logic [95:0] vectors [COUNT];  // {x, c, acc, expected}
  logic        clk = 1'b0;
  logic [15:0] x;
  logic [15:0] coefficient;
  logic [31:0] acc;
  logic [31:0] result;
  logic [95:0] checked;
  int          errors = 0;

  dwu_lane dut (
    .clk         (clk),
    .x           (x),
    .coefficient (coefficient),
    .acc         (acc),
    .result      (result)
  );

  always #1 clk = ~clk;

  initial begin
    $readmemh("tests/unit/lane/vectors.hex", vectors);
    x = '0;
    coefficient = '0;
    acc = '0;
    for (int cycle = 0; cycle < COUNT + LATENCY; cycle++) begin
      @(negedge clk);

      // CHECK
      if (cycle >= LATENCY) begin
        checked = vectors[cycle - LATENCY];
        if (result != checked[31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH x %h c %h acc %h: got %h, expected %h",
                     checked[95:80], checked[79:64], checked[63:32], result, checked[31:0]);
          end
        end
      end

      // DRIVE
      if (cycle < COUNT) begin
        x = vectors[cycle][95:80];
        coefficient = vectors[cycle][79:64];
      end
      if (cycle >= 1 && cycle <= COUNT) begin
        acc = vectors[cycle - 1][63:32];
      end
    end

    if (errors == 0) begin
      $display("%0d vectors checked", COUNT);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
