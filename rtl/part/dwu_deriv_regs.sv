// Eight column entries of one engine register, each loaded through its own clock gate.
module dwu_deriv_regs #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_enable,
  input  logic [2:0]         write_column,
  input  logic [WIDTH-1:0]   write_data,
  output logic [8*WIDTH-1:0] entries        // column j at WIDTH*j
);

  for (genvar j = 0; j < 8; j++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dwu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable && write_column == j) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[WIDTH * j +: WIDTH] = value;
  end

endmodule
