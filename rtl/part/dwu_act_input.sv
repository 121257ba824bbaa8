// Input register of the activation broadcast and its token tag.
module dwu_act_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  input  logic [127:0] act_data,
  input  logic [7:0]   act_tag,
  input  logic         act_last,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_tag,
  output logic         beat_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= act_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= act_data;
    beat_tag <= act_tag;
    beat_last <= act_last;
  end

endmodule
