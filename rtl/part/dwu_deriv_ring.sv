// Eight-entry rotating register that holds one value for each column of a token.
module dwu_deriv_ring #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] head          // entry of the column being issued
);

  logic [WIDTH-1:0] slot [8];

  // A write lands on the head entry, so a value written eight cycles after its read is
  // seen by the read of the same column in that cycle.
  assign head = write_enable ? write_data : slot[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      slot[i] <= slot[i + 1];
    end
    slot[7] <= head;
  end

endmodule
