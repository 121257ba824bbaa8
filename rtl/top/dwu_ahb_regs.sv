// AHB-Lite slave and the unit's control and status registers on the fabric clock.
module dwu_ahb_regs (
  input  logic        hclk,
  input  logic        rst,
  input  logic        rst_sync,

  // BUS
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // REGISTER FIELDS
  output logic        mode,
  output logic        clear_cmd,         // one-cycle pulse
  input  logic        clear_pending,
  input  logic        core_ready,
  input  logic        busy,
  input  logic [15:0] tiles,
  input  logic [31:0] tokens,
  input  logic [1:0]  core_errors        // one-cycle pulses: {NaN gradient, misplaced act_last}
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] CMD = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] TILES = 3'd3;
  localparam logic [2:0] TOKENS = 3'd4;
  localparam logic [2:0] ERROR = 3'd5;
  localparam logic [2:0] ID = 3'd6;
  localparam logic [31:0] ID_VALUE = 32'h4457_5501;

  logic       in_reset;
  logic       phase_valid;
  logic       phase_write;
  logic [2:0] phase_index;
  logic       phase_error;
  logic       phase_in_reset;
  logic       phase_waits;
  logic       phase_live;
  logic       error_second;
  logic       error_first;
  logic       write_commit;
  logic [2:0] error_flags;
  logic       bad_address;

  assign in_reset = rst_sync | rst;

  // ADDRESS PHASE
  // These registers have no reset, so an address phase sampled during a fabric reset
  // is kept and completes once the reset has ended.
  assign bad_address = (ahb_haddr[11:5] != '0) | (ahb_haddr[4:2] == 3'd7) | (ahb_haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_index <= ahb_haddr[4:2];
      phase_error <= bad_address | (ahb_hsize != 3'b010);
      phase_in_reset <= in_reset;
    end
  end

  // DATA PHASE
  // Only a phase whose address was taken during the reset waits for its end. One
  // taken before the reset asserted ends at once with OKAY and no effect, and the
  // second cycle of an ERROR response already begun is completed as it is.
  assign phase_waits = phase_valid & phase_in_reset & in_reset;
  assign phase_live = phase_valid & ~in_reset;
  assign error_first = phase_live & phase_error & ~error_second;
  assign ahb_hreadyout = ~phase_waits & ~error_first;
  assign ahb_hresp = error_first | error_second;
  assign write_commit = phase_live & phase_write & ~phase_error;

  always_ff @(posedge hclk) begin
    if (rst) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // REGISTERS
  assign clear_cmd = write_commit & (phase_index == CMD) & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (rst) begin
      mode <= 1'b0;
      error_flags <= '0;
    end else begin
      if (write_commit & (phase_index == CTRL)) begin
        mode <= ahb_hwdata[0];
      end
      if (write_commit & (phase_index == ERROR)) begin
        error_flags <= (error_flags & ~ahb_hwdata[2:0]) | {error_first, core_errors};
      end else begin
        error_flags <= error_flags | {error_first, core_errors};
      end
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (phase_live & ~phase_write & ~phase_error) begin
      case (phase_index)
        CTRL:    ahb_hrdata = {31'd0, mode};
        STATUS:  ahb_hrdata = {28'd0, |error_flags, busy, clear_pending, core_ready};
        TILES:   ahb_hrdata = {16'd0, tiles};
        TOKENS:  ahb_hrdata = tokens;
        ERROR:   ahb_hrdata = {29'd0, error_flags};
        ID:      ahb_hrdata = ID_VALUE;
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
