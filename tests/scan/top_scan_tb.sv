// Scan shift bench of the stitched top netlist with its four partition netlists.
`timescale 1ns / 1ps
module top_scan_tb;

  localparam int CORE_CHAINS = 64;
  localparam int FABRIC_CHAIN = 64;
  localparam realtime PERIOD = 10ns;    // shift clock of both domains

  logic                   clk = 1'b0;
  logic                   hclk = 1'b0;
  logic                   scan_en = 1'b1;
  logic                   core_start = 1'b0;
  logic                   fabric_start = 1'b0;
  logic                   core_running = 1'b0;
  logic                   fabric_running = 1'b0;
  logic                   gate_test = 1'b0;
  logic [64:0]            scan_in;
  logic [64:0]            scan_out;
  logic                   core_done;
  logic                   fabric_done;
  int                     core_errors;
  int                     fabric_errors;
  int                     core_shortest;
  int                     core_longest;
  int                     fabric_length;
  int                     unused_length;
  int                     gate_errors = 0;

  dwu_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .act_valid     (1'b0),
    .act_ready     (),
    .act_data      ('0),
    .act_last      (1'b0),
    .grad_valid    (1'b0),
    .grad_ready    (),
    .grad_data     ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .drain_valid   (),
    .drain_ready   (1'b0),
    .drain_data    (),
    .drain_tag     (),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_check #(
    .CHAINS (CORE_CHAINS),
    .NAME   ("top clk")
  ) u_core_check (
    .clock    (clk),
    .start    (core_start),
    .scan_in  (scan_in[CORE_CHAINS-1:0]),
    .scan_out (scan_out[CORE_CHAINS-1:0]),
    .done     (core_done),
    .errors   (core_errors),
    .shortest (core_shortest),
    .longest  (core_longest)
  );

  scan_chain_check #(
    .CHAINS (1),
    .FIRST  (FABRIC_CHAIN),
    .NAME   ("top hclk")
  ) u_fabric_check (
    .clock    (hclk),
    .start    (fabric_start),
    .scan_in  (scan_in[FABRIC_CHAIN]),
    .scan_out (scan_out[FABRIC_CHAIN]),
    .done     (fabric_done),
    .errors   (fabric_errors),
    .shortest (fabric_length),
    .longest  (unused_length)
  );

  // CLOCKS
  always #(PERIOD / 2) clk = core_running ? ~clk : 1'b0;
  always #(PERIOD / 2) hclk = fabric_running ? ~hclk : 1'b0;

  // SCAN OUTPUT GATE
  // While gate_test is set, scan_en drops for 2 ns in the low phase of every
  // clk cycle, clear of both edges, and every scan_out must then be low.
  always @(negedge clk) begin
    if (gate_test) begin
      #1ns scan_en = 1'b0;
      #1ns;
      if (scan_out !== '0) begin
        gate_errors++;
        if (gate_errors == 1) begin
          $display("top: scan_out is %h with scan_en low", scan_out);
        end
      end
      scan_en = 1'b1;
    end
  end

  task automatic shift(input logic core, input logic fabric);
    core_running = core;
    fabric_running = fabric;
    core_start = core;
    fabric_start = fabric;
    wait ((core_done || !core) && (fabric_done || !fabric));
    core_running = 1'b0;
    fabric_running = 1'b0;
    core_start = 1'b0;
    fabric_start = 1'b0;
    #(PERIOD);
  endtask

  // PASSES
  // After a pass with both clocks, each domain shifts alone, so a chain
  // passes only if every register on it takes the clock of its domain.
  initial begin
    gate_test = 1'b1;
    shift(1'b1, 1'b1);
    gate_test = 1'b0;
    shift(1'b0, 1'b1);
    shift(1'b1, 1'b0);

    if (core_errors == 0 && fabric_errors == 0 && gate_errors == 0) begin
      $display("SCAN PASS top: %0d clk chains of %0d to %0d registers, hclk chain of %0d registers",
               CORE_CHAINS, core_shortest, core_longest, fabric_length);
    end else begin
      $fatal(1, "SCAN FAIL top: %0d mismatches on clk chains, %0d on the hclk chain, %0d on the scan_out gate",
             core_errors, fabric_errors, gate_errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "SCAN FAIL top: watchdog");
  end

endmodule
