// Scan shift bench of the stitched partition netlist.
`timescale 1ns / 1ps
module part_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;    // shift clock

  logic              clk = 1'b0;
  logic              start = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;
  int                shortest;
  int                longest;

  dwu_part dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .act_valid   (1'b0),
    .act_data    ('0),
    .act_tag     ('0),
    .act_last    (1'b0),
    .act_credit  (),
    .grad_valid  (1'b0),
    .grad_data   ('0),
    .grad_credit (),
    .drain_slot  (1'b0),
    .drain_valid (),
    .drain_data  (),
    .drain_set   (),
    .drain_row   (),
    .drain_tile  (),
    .stat_idle   (),
    .stat_nan    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_chain_check #(
    .CHAINS (CHAINS),
    .NAME   ("part")
  ) u_check (
    .clock    (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors),
    .shortest (shortest),
    .longest  (longest)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    start = 1'b1;
    wait (done);
    if (errors == 0) begin
      $display("SCAN PASS part: %0d chains of %0d to %0d registers", CHAINS, shortest, longest);
    end else begin
      $fatal(1, "SCAN FAIL part: %0d mismatches", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 10000);
    $fatal(1, "SCAN FAIL part: watchdog");
  end

endmodule
