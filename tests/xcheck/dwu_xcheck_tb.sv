// Four-state reset check: control outputs of dwu_top must be known once both resets have acted.
`timescale 1ns/1ps
module dwu_xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         act_valid = 1'b0;
  logic [127:0] act_data = '0;
  logic         act_last = 1'b0;
  logic         grad_valid = 1'b0;
  logic [95:0]  grad_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         drain_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [64:0]  scan_in = '0;

  logic         act_ready;
  logic         grad_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic [15:0]  drain_tag;
  logic [64:0]  scan_out;

  int unknown_count = 0;
  bit checking = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.0 hclk = ~hclk;

  dwu_top dut (.*);

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (checking && $isunknown({act_ready, grad_ready, drain_valid, scan_out})) begin
      unknown_count++;
      if (unknown_count < 10)
        $display("unknown core output at %0t: act_ready=%b grad_ready=%b drain_valid=%b", $time, act_ready, grad_ready, drain_valid);
    end
  end

  always @(posedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown_count++;
      if (unknown_count < 10)
        $display("unknown fabric output at %0t: hreadyout=%b hresp=%b", $time, ahb_hreadyout, ahb_hresp);
    end
  end

  // ONE REGISTER READ
  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(posedge hclk);
    data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] status;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (600) @(posedge clk);
    read_word(12'h008, status);
    if ($isunknown(status)) begin
      unknown_count++;
      $display("STATUS reads unknown: %h", status);
    end
    repeat (200) @(posedge clk);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown samples", unknown_count);
    $finish;
  end

endmodule
