// Reciprocal seed table for 1 <= m < 2, indexed by the top five fraction bits.
module dwu_deriv_seed (
  input  logic [4:0]  index,
  output logic [31:0] seed
);

  always_comb begin
    case (index)
      5'd0: seed = 32'h3f7c0fc1;
      5'd1: seed = 32'h3f74898d;
      5'd2: seed = 32'h3f6d7304;
      5'd3: seed = 32'h3f66c2b4;
      5'd4: seed = 32'h3f607038;
      5'd5: seed = 32'h3f5a740e;
      5'd6: seed = 32'h3f54c77b;
      5'd7: seed = 32'h3f4f6475;
      5'd8: seed = 32'h3f4a4588;
      5'd9: seed = 32'h3f4565c8;
      5'd10: seed = 32'h3f40c0c1;
      5'd11: seed = 32'h3f3c5264;
      5'd12: seed = 32'h3f381703;
      5'd13: seed = 32'h3f340b41;
      5'd14: seed = 32'h3f302c0b;
      5'd15: seed = 32'h3f2c7692;
      5'd16: seed = 32'h3f28e83f;
      5'd17: seed = 32'h3f257eb5;
      5'd18: seed = 32'h3f2237c3;
      5'd19: seed = 32'h3f1f1166;
      5'd20: seed = 32'h3f1c09c1;
      5'd21: seed = 32'h3f191f1a;
      5'd22: seed = 32'h3f164fda;
      5'd23: seed = 32'h3f139a86;
      5'd24: seed = 32'h3f10fdbc;
      5'd25: seed = 32'h3f0e7835;
      5'd26: seed = 32'h3f0c08c1;
      5'd27: seed = 32'h3f09ae41;
      5'd28: seed = 32'h3f0767ab;
      5'd29: seed = 32'h3f053408;
      5'd30: seed = 32'h3f03126f;
      5'd31: seed = 32'h3f010204;
    endcase
  end

endmodule
