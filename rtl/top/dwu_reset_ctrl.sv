// Reset synchronizers and reset distribution for the core and fabric domains.
module dwu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       core_rst_sync,    // gates the west core ports in the cycle it asserts
  output logic       drain_rst_sync,   // the same for the east drain port
  output logic [4:0] core_rst,         // synchronous reset, one register per group of units
  output logic [3:0] part_rst_n,       // one register per partition, same depth as core_rst
  output logic       fabric_rst_sync,
  output logic       fabric_rst
);

  logic core_rst_n_sync;
  logic drain_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_rst_source;
  logic drain_rst_source;
  logic fabric_rst_source;

  // SYNCHRONIZERS
  dwu_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n_sync)
  );

  // The drain port at the east edge has a synchronizer of its own, placed beside it,
  // because its gate cannot come from the west edge within the port budget. The drain
  // units take their reset from it one stage later, as the others do from the west one.
  dwu_sync #(.WIDTH(1)) u_drain_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (drain_rst_n_sync)
  );

  dwu_sync #(.WIDTH(1)) u_fabric_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (fabric_rst_n_sync)
  );

  // The ports are gated by the synchronizers alone, so no input reaches an output
  // without a register in any mode.
  assign core_rst_sync = ~core_rst_n_sync;
  assign drain_rst_sync = ~drain_rst_n_sync;
  assign fabric_rst_sync = ~fabric_rst_n_sync;

  // Test mode takes the raw resets past the synchronizers so that scan can control the
  // flop resets.
  assign core_rst_source = test_mode ? ~rst_n : core_rst_sync;
  assign drain_rst_source = test_mode ? ~rst_n : drain_rst_sync;
  assign fabric_rst_source = test_mode ? ~hresetn : fabric_rst_sync;

  // FLOP RESETS
  // The core reset is copied per unit group and per partition, all at the same depth,
  // so that each copy drives a local tree.
  always_ff @(posedge clk) begin
    core_rst <= {core_rst_source, drain_rst_source, {3{core_rst_source}}};
    part_rst_n <= {4{~core_rst_source}};
  end

  always_ff @(posedge hclk) begin
    fabric_rst <= fabric_rst_source;
  end

endmodule
