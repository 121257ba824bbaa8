// Reset synchronizers and reset distribution for the core and fabric domains.
module dwu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       core_rst_sync,    // gates the core ports in the cycle it asserts
  output logic [4:0] core_rst,         // synchronous reset, one register per group of units
  output logic [3:0] part_rst_n,       // one register per partition, same depth as core_rst
  output logic       fabric_rst_sync,
  output logic       fabric_rst
);

  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_rst_source;
  logic fabric_rst_source;

  // SYNCHRONIZERS
  dwu_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n_sync)
  );

  dwu_sync #(.WIDTH(1)) u_fabric_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (fabric_rst_n_sync)
  );

  // The ports are gated by the synchronizers alone, so no input reaches an output
  // without a register in any mode.
  assign core_rst_sync = ~core_rst_n_sync;
  assign fabric_rst_sync = ~fabric_rst_n_sync;

  // Test mode takes the raw resets past the synchronizers so that scan can control the
  // flop resets.
  assign core_rst_source = test_mode ? ~rst_n : core_rst_sync;
  assign fabric_rst_source = test_mode ? ~hresetn : fabric_rst_sync;

  // FLOP RESETS
  // The core reset is copied per unit group and per partition, all at the same depth,
  // so that each copy drives a local tree.
  always_ff @(posedge clk) begin
    core_rst <= {5{core_rst_source}};
    part_rst_n <= {4{~core_rst_source}};
  end

  always_ff @(posedge hclk) begin
    fabric_rst <= fabric_rst_source;
  end

endmodule
