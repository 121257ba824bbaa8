// Reset synchronizers and reset distribution for the core and fabric domains.
module dwu_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       west_rst,         // gates act_ready and grad_ready
  output logic       west_rst_late,    // west copy a cycle later, with the flop resets
  output logic       east_rst,         // gates drain_valid
  output logic       east_rst_late,
  output logic [4:0] core_rst,         // synchronous reset, one register per group of units
  output logic [3:0] part_rst_n,       // one register per partition, same depth as core_rst
  output logic       fabric_rst_sync,
  output logic       fabric_rst
);

  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic west_rst_source;
  logic east_rst_source;
  logic fabric_rst_source;

  // SYNCHRONIZERS
  // The core has exactly one synchronizer, so that no two parts of the core can
  // resolve a short rst_n pulse differently.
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

  // EDGE COPIES
  // Plain registers of the synchronized core reset, one beside each edge's ports.
  // They take no second sample of rst_n, so both edges always agree.
  always_ff @(posedge clk) begin
    west_rst <= ~core_rst_n_sync;
    east_rst <= ~core_rst_n_sync;
  end

  // A pulse that the synchronizer sees at one edge holds each copy for one cycle,
  // while the flop resets follow a cycle later. The ports stay closed through both,
  // so they also close in the cycle that resets the logic behind them.
  always_ff @(posedge clk) begin
    west_rst_late <= west_rst;
    east_rst_late <= east_rst;
  end

  assign fabric_rst_sync = ~fabric_rst_n_sync;

  // Test mode takes the raw resets past the synchronizers to the flop resets only.
  // The port gates keep their registers in either mode.
  dwu_test_mux u_west_select (
    .test_mode  (test_mode),
    .test_value (~rst_n),
    .func_value (west_rst),
    .value      (west_rst_source)
  );

  dwu_test_mux u_east_select (
    .test_mode  (test_mode),
    .test_value (~rst_n),
    .func_value (east_rst),
    .value      (east_rst_source)
  );

  dwu_test_mux u_fabric_select (
    .test_mode  (test_mode),
    .test_value (~hresetn),
    .func_value (fabric_rst_sync),
    .value      (fabric_rst_source)
  );

  // FLOP RESETS
  // One stage after the edge copies, so the ports close a cycle before the logic
  // behind them is reset. The drain units and the east pair of partitions take
  // the east copy, the rest the west copy.
  always_ff @(posedge clk) begin
    core_rst <= {west_rst_source, east_rst_source, {3{west_rst_source}}};
    part_rst_n <= {~east_rst_source, ~east_rst_source, ~west_rst_source, ~west_rst_source};
  end

  always_ff @(posedge hclk) begin
    fabric_rst <= fabric_rst_source;
  end

endmodule
