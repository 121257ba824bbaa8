`timescale 1ns / 1ps
module dwu_tb;

  // LIMITS OF THE CASE FILES
  localparam int MAX_TOKENS = 48;
  localparam int MAX_TILES = 8;
  localparam int TILE_BEATS = 1024;
  localparam int GROUP_BEATS = 256;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILES = 12'h00C;
  localparam logic [11:0] TOKENS = 12'h010;
  localparam logic [11:0] ERROR = 12'h014;
  localparam logic [11:0] ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4457_5501;

  // TOKEN CONTROL BITS
  localparam int LAST = 0;
  localparam int MODE_WRITE = 1;
  localparam int MODE_VALUE = 2;
  localparam int CLEAR = 3;
  localparam int FABRIC_RESET = 4;
  localparam int CORE_RESET = 5;
  localparam int EARLY_LAST = 6;
  localparam int NAN_CHECK = 7;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [127:0] act_data = '0;
  logic act_last = 1'b0;
  logic grad_valid = 1'b0;
  logic grad_ready;
  logic [95:0] grad_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [255:0] drain_data;
  logic [15:0] drain_tag;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [64:0] scan_in = '0;
  logic [64:0] scan_out;

  dwu_top dut (.*);

  // CASE DATA
  logic [127:0] act_mem [0:MAX_TOKENS*16-1];
  logic [95:0] grad_mem [0:MAX_TOKENS*16-1];
  logic [7:0] ctrl_mem [0:MAX_TOKENS-1];
  logic [271:0] drain_mem [0:MAX_TILES*TILE_BEATS-1];
  logic [31:0] info_mem [0:3];
  int case_tokens = 0;
  int case_tiles = 0;
  int passes = 1;
  int token_count = 0;                                  // over all passes
  int tile_count = 0;
  logic nan_expected = 1'b0;

  // RUN STATE
  string test_name = "workload";
  string case_name = "workload";                        // the case being played
  int seed = 1;
  real clk_period = 0.909;
  real hclk_period = 2.0;
  real drive_delay = 0.1;
  int errors = 0;
  int mismatches = 0;
  longint unsigned cycle = 0;
  bit started = 1'b0;
  bit streams_go = 1'b0;
  bit act_go = 1'b0;
  bit act_release = 1'b1;
  int grad_beats_sent = 0;
  int epoch = 0;
  bit core_reset_done = 1'b0;
  int act_gap_percent = 0;
  int grad_gap_percent = 0;
  int ready_pattern = 0;
  bit slot_check = 1'b1;
  bit early_last_seen = 1'b0;
  int tokens_sent = 0;
  int tiles_done = 0;
  int group_beats [4] = '{0, 0, 0, 0};
  int wrong_beats [int];                                // by tile of the run
  longint unsigned token_start [0:MAX_TOKENS-1];
  bit slot_origin_valid = 1'b0;
  int slot_origin = 0;
  bit drain_check_on = 1'b1;
  bit hold_check_on = 1'b1;
  bit window_check_on = 1'b0;
  bit ready_hold = 1'b0;
  bit act_pace = 1'b0;                                  // one beat at a time, each with a misplaced act_last
  bit pace_open = 1'b0;
  bit misplaced_before_reset = 1'b0;                    // misplaced act_last just ahead of the first fabric reset
  int nan_arrival = -1;                                 // hclk edges after the first edge after the last beat
  bit nan_sweep_busy = 1'b0;
  bit nan_cleared = 1'b0;
  int nan_set_won = 0;
  int nan_clears_seen = 0;
  realtime nan_phase = -1.0;                            // last beat of the first NaN-checked token to the next hclk edge
  bit late_beat_due = 1'b0;                             // the next first beat is timed against a CMD write
  realtime late_beat_time = 0.0;
  realtime late_write_time = 0.0;
  int late_offset = 0;
  bit late_write_busy = 1'b0;
  int slope_misses = 0;

  // RANDOM NUMBERS
  // Our own xorshift keeps the timing of a seed the same in every simulator.
  // Each process draws from a state of its own, because processes that wake
  // on one clock edge run in an order that the simulator chooses.
  localparam int DRAW_MAIN = 0;
  localparam int DRAW_ACT = 1;
  localparam int DRAW_GRAD = 2;
  localparam int DRAW_DRAIN = 3;
  logic [31:0] random_state [0:3] = '{32'h1234_5678, 32'h2345_6789, 32'h3456_789A, 32'h4567_89AB};

  function automatic int unsigned next_random(int draw);
    random_state[draw] ^= random_state[draw] << 13;
    random_state[draw] ^= random_state[draw] >> 17;
    random_state[draw] ^= random_state[draw] << 5;
    return random_state[draw];
  endfunction

  function automatic int random_below(int draw, int limit);
    return int'(next_random(draw) % limit);
  endfunction

  function automatic logic [7:0] control_of(int token);
    return ctrl_mem[token % case_tokens];
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CLOCKS
  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37);
        forever begin
          #(hclk_period / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // EDGE ALIGNMENT OF READY AND VALID
  realtime clk_edge = 0.0;
  realtime hclk_edge = 0.0;

  realtime clk_step = 0.0;

  always @(posedge clk) begin
    clk_step = $realtime - clk_edge;
    clk_edge = $realtime;
  end

  always @(posedge hclk)
    hclk_edge = $realtime;

  always @(act_ready or grad_ready or drain_valid)
    if (started && $realtime != clk_edge)
      fail($sformatf("core ready or valid output changed away from a clk edge (act_ready %b grad_ready %b drain_valid %b)",
                     act_ready, grad_ready, drain_valid));

  always @(ahb_hreadyout)
    if (started && $realtime != hclk_edge)
      fail($sformatf("ahb_hreadyout changed to %b away from an hclk edge", ahb_hreadyout));

  always @(posedge clk)
    if (started && scan_out !== '0)
      fail($sformatf("scan_out is %h while scan_en is low", scan_out));

  task automatic wait_clk(int count);
    repeat (count)
      @(posedge clk);
    #(drive_delay);
  endtask

  // AHB BUS
  // The bench stands in for the interconnect: hready follows the subordinate
  // that owns the data phase, and a second subordinate can add wait states.
  bit phase_ours = 1'b0;
  bit phase_other = 1'b0;
  int other_waits = 0;
  int other_waits_left = 0;
  bit ahb_busy = 1'b0;

  assign ahb_hready = phase_ours ? ahb_hreadyout : (phase_other ? other_waits_left == 0 : 1'b1);

  always @(posedge hclk)
    if (ahb_hready) begin
      phase_ours <= ahb_hsel && ahb_htrans[1];
      phase_other <= !ahb_hsel && ahb_htrans[1];
      other_waits_left <= other_waits;
    end else if (phase_other && other_waits_left > 0) begin
      other_waits_left <= other_waits_left - 1;
    end

  // AHB MANAGER
  // Every caller shares the transfer slots, so a caller takes the bus before
  // it fills a slot and gives it back once it has read the results. The
  // slots close when a run starts and stay closed until the bus is given
  // back, so a slot filled in that span comes from another caller and fails
  // the run.
  localparam int MAX_OPS = 8;
  bit ahb_slots_open = 1'b0;
  bit op_write [MAX_OPS];
  bit op_other [MAX_OPS];
  logic [1:0] op_trans [MAX_OPS];
  logic [11:0] op_addr [MAX_OPS];
  logic [2:0] op_size [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  bit op_error [MAX_OPS];
  bit op_bad_response [MAX_OPS];
  realtime op_done [MAX_OPS];

  function automatic void set_op(int index, bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                 bit other = 1'b0, logic [1:0] trans = 2'b10);
    if (ahb_busy && !ahb_slots_open)
      fail($sformatf("slot %0d filled with a %s of 0x%03h while another caller holds the bus; it held a %s of 0x%03h",
                     index, write ? "write" : "read", addr, op_write[index] ? "write" : "read", op_addr[index]));
    op_write[index] = write;
    op_trans[index] = trans;
    op_addr[index] = addr;
    op_wdata[index] = wdata;
    op_size[index] = size;
    op_other[index] = other;
  endfunction

  task automatic ahb_take();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    ahb_slots_open = 1'b1;
  endtask

  function automatic void ahb_give();
    ahb_busy = 1'b0;
    ahb_slots_open = 1'b0;
  endfunction

  task automatic drive_address(int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end else begin
      ahb_hsel = !op_other[index];
      ahb_htrans = op_trans[index];
      ahb_haddr = op_addr[index];
      ahb_hwrite = op_write[index];
      ahb_hsize = op_size[index];
    end
  endtask

  // Runs transfers 0 to count-1 back to back, address phases overlapping
  // data phases. A response must be OKAY in every cycle, or ERROR for two
  // cycles with hreadyout low in the first. The caller holds the bus.
  task automatic ahb_run(int count, bit raise_hresetn = 1'b0);
    int address_index = 0;
    int data_index = -1;
    int error_cycles = 0;

    ahb_slots_open = 1'b0;
    @(posedge hclk);
    #(drive_delay);
    drive_address(0);
    if (raise_hresetn)
      hresetn = 1'b1;
    address_index = 1;
    @(posedge hclk);
    while (!ahb_hready)
      @(posedge hclk);
    data_index = 0;
    forever begin
      #(drive_delay);
      if (op_write[data_index])
        ahb_hwdata = op_wdata[data_index];
      else
        ahb_hwdata = 32'hBAD0_0000 | 32'(data_index);
      drive_address(address_index < count ? address_index : -1);
      error_cycles = 0;
      op_bad_response[data_index] = 1'b0;
      forever begin
        @(posedge hclk);
        if (!op_other[data_index] && ahb_hresp)
          error_cycles++;
        if (op_trans[data_index] != 2'b10 && !ahb_hreadyout)
          op_bad_response[data_index] = 1'b1;
        if (ahb_hready)
          break;
        if (!op_other[data_index] && ahb_hresp && error_cycles > 1)
          op_bad_response[data_index] = 1'b1;
      end
      op_rdata[data_index] = ahb_hrdata;
      op_done[data_index] = $realtime;
      op_error[data_index] = error_cycles > 0;
      if (error_cycles == 1)
        op_bad_response[data_index] = 1'b1;
      if (!op_other[data_index] && error_cycles > 0 && !ahb_hresp)
        op_bad_response[data_index] = 1'b1;
      if (address_index >= count)
        break;
      data_index = address_index;
      address_index++;
    end
    #(drive_delay);
    drive_address(-1);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0, logic [2:0] size = 3'd2);
    ahb_take();
    set_op(0, 1'b1, addr, data, size);
    ahb_run(1);
    check_response(0, expect_error);
    ahb_give();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                          input logic [2:0] size = 3'd2);
    ahb_take();
    set_op(0, 1'b0, addr, '0, size);
    ahb_run(1);
    check_response(0, expect_error);
    data = op_rdata[0];
    ahb_give();
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  function automatic void check_response(int index, bit expect_error);
    if (op_bad_response[index])
      fail($sformatf("transfer to 0x%03h: malformed response (ERROR must take two cycles, hreadyout low in the first)",
                     op_addr[index]));
    else if (op_error[index] != expect_error)
      fail($sformatf("transfer to 0x%03h size %0d write %b: response %s, expected %s", op_addr[index], op_size[index],
                     op_write[index], op_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endfunction

  // ERROR BIT OF STATUS
  // ERROR, STATUS and ERROR back to back with no flag on its way, so both
  // ERROR reads give the flags and STATUS[3] must agree with them.
  task automatic expect_error_status(logic [2:0] flags);
    ahb_take();
    set_op(0, 1'b0, ERROR, '0);
    set_op(1, 1'b0, STATUS, '0);
    set_op(2, 1'b0, ERROR, '0);
    ahb_run(3);
    for (int i = 0; i < 3; i++)
      check_response(i, 1'b0);
    if (op_rdata[0] !== {29'd0, flags} || op_rdata[2] !== {29'd0, flags})
      fail($sformatf("ERROR reads 0x%08h and 0x%08h around a STATUS read, expected 0x%08h", op_rdata[0], op_rdata[2],
                     flags));
    if (op_rdata[1][3] !== (flags != 0))
      fail($sformatf("STATUS reads 0x%08h between ERROR reads of 0x%08h, expected error %b", op_rdata[1], op_rdata[0],
                     flags != 0));
    ahb_give();
  endtask

  // A write-1-to-clear of ERROR, then STATUS in the next transfer and ERROR
  // in the one after.
  task automatic clear_error_status(logic [2:0] clear, logic [2:0] flags);
    ahb_take();
    set_op(0, 1'b1, ERROR, {29'd0, clear});
    set_op(1, 1'b0, STATUS, '0);
    set_op(2, 1'b0, ERROR, '0);
    ahb_run(3);
    for (int i = 0; i < 3; i++)
      check_response(i, 1'b0);
    if (op_rdata[1][3] !== (flags != 0))
      fail($sformatf("STATUS read right after writing 0x%0h to ERROR gave 0x%08h, expected error %b", clear,
                     op_rdata[1], flags != 0));
    if (op_rdata[2] !== {29'd0, flags})
      fail($sformatf("ERROR reads 0x%08h after writing 0x%0h to it, expected 0x%08h", op_rdata[2], clear, flags));
    ahb_give();
  endtask

  // STATUS AND ERROR IN A BURST
  // Checks every read of the last burst. Flags only rise between two reads,
  // so an ERROR read just before a STATUS read with a flag set needs
  // STATUS[3] at 1, and one just after with no flag set needs it at 0. The
  // ERROR reads may show only the flags of the test.
  function automatic bit burst_read(int index, logic [11:0] addr);
    return index >= 0 && index < MAX_OPS && !op_write[index] && op_addr[index] == addr;
  endfunction

  function automatic void check_burst_status(int count, logic [2:0] flags, string what);
    for (int i = 0; i < count; i++) begin
      check_response(i, 1'b0);
      if (burst_read(i, ERROR) && (op_rdata[i] & ~{29'd0, flags}) != 0)
        fail($sformatf("%s: ERROR read %0d gave 0x%08h, expected bits 0x%0h at most", what, i, op_rdata[i], flags));
      if (!burst_read(i, STATUS))
        continue;
      if (burst_read(i - 1, ERROR) && op_rdata[i - 1] != 0 && op_rdata[i][3] !== 1'b1)
        fail($sformatf("%s: STATUS read %0d gave 0x%08h after ERROR read 0x%08h", what, i, op_rdata[i],
                       op_rdata[i - 1]));
      if (i + 1 < count && burst_read(i + 1, ERROR) && op_rdata[i + 1] == 0 && op_rdata[i][3] !== 1'b0)
        fail($sformatf("%s: STATUS read %0d gave 0x%08h before ERROR read 0x%08h", what, i, op_rdata[i],
                       op_rdata[i + 1]));
    end
  endfunction

  // FABRIC RESET IN A BURST
  // STATUS is read in every cycle while hresetn falls and rises again. A read
  // whose address phase is taken while the synchronized reset is asserted is
  // held until the reset ends, so it is the first transfer after the reset.
  // The flags must have been set by the caller, with nothing on its way.
  task automatic burst_reset(logic [2:0] flags);
    realtime fall_time;
    realtime rise_time;
    int first_after;

    $display("%0t: fabric reset in a burst of STATUS reads, ERROR 0x%0h", $realtime, flags);
    expect_error_status(flags);
    ahb_take();
    for (int i = 0; i < MAX_OPS; i++)
      set_op(i, 1'b0, STATUS, '0);
    fork
      ahb_run(MAX_OPS);
      begin
        repeat (3)
          @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b0;
        fall_time = $realtime;
        repeat (6)
          @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b1;
        rise_time = $realtime;
      end
    join

    first_after = -1;
    for (int i = 0; i < MAX_OPS; i++) begin
      check_response(i, 1'b0);
      if (op_done[i] < fall_time && op_rdata[i][3] !== 1'b1)
        fail($sformatf("STATUS read %0d, before the fabric reset, gave 0x%08h with ERROR 0x%0h", i, op_rdata[i],
                       flags));
      if (op_done[i] > rise_time && first_after < 0)
        first_after = i;
    end
    if (first_after < 0) begin
      fail("no STATUS read of the burst was held through the fabric reset");
    end else begin
      // core_ready and busy come through the crossing and are not checked here
      if ((op_rdata[first_after] & 32'hFFFF_FFFA) !== 32'h0)
        fail($sformatf("first STATUS read after the fabric reset (read %0d of the burst) gave 0x%08h", first_after,
                       op_rdata[first_after]));
      for (int i = first_after + 1; i < MAX_OPS; i++)
        if (op_rdata[i][3] !== 1'b0)
          fail($sformatf("STATUS read %0d after the fabric reset gave 0x%08h", i, op_rdata[i]));
    end
    ahb_give();
    expect_error_status(3'b000);
  endtask

  // ACTIVATION STREAM
  task automatic token_events(int token);
    logic [7:0] control = control_of(token);
    int tiles_before = 0;
    int later_checks = 0;
    bit sweep_token = 1'b0;
    logic [31:0] data;

    // These reads end just after an hclk edge, which can fall on a clk edge.
    // Step to the next clk edge, or a beat driven now is taken in this time
    // step without the stream counting it.
    if (case_name == "clear_taken") begin
      if (late_clear(token)) begin
        late_clear_wait();
        wait_clk(1);
        return;
      end
      if (token >= 2 && late_clear(token - 1)) begin
        repeat (24)
          @(posedge hclk);
        ahb_expect(STATUS, 32'h0, 32'h2);
        wait_clk(1);
      end
    end
    if (case_name == "reset_clear") begin
      reset_clear_events(token);
      return;
    end
    if (!control[MODE_WRITE] && !control[CLEAR] && !control[NAN_CHECK])
      return;
    if (control[NAN_CHECK]) begin
      for (int i = 0; i < token; i++)
        tiles_before += int'(control_of(i)[LAST]);
      wait (tiles_done == tiles_before && !nan_sweep_busy);
      repeat (40)
        @(posedge hclk);
      ahb_expect(ERROR, nan_cleared ? 32'h0 : 32'h2, 32'h2);

      // Every check but the last sets ERROR[2] as well, so that the error bit
      // outlasts the first clear, and starts the sweep on the flag of the
      // token about to be sent. The last one ends the flag by a fabric reset.
      for (int i = token + 1; i < token_count; i++)
        later_checks += int'(control_of(i)[NAN_CHECK]);
      if (later_checks > 0) begin
        sweep_token = 1'b1;
        ahb_read(12'h01C, data, 1'b1);
        expect_error_status({1'b1, !nan_cleared, 1'b0});
        clear_error_status(3'b010, 3'b100);
        clear_error_status(3'b100, 3'b000);
        nan_sweep_busy = 1'b1;
        fork
          nan_sweep(later_checks == 1);
        join_none
      end else begin
        burst_reset(3'b010);
        nan_sweep_result();
      end
      ahb_expect(ERROR, 32'h0, 32'h2);
    end
    if (control[MODE_WRITE] && !control[FABRIC_RESET])
      ahb_write(CTRL, 32'(control[MODE_VALUE]));
    if (control[CLEAR]) begin
      ahb_write(CMD, 32'h1);
      if (case_name == "ahb")
        ahb_expect(STATUS, 32'h3, 32'hB);
      if (case_name == "clear_mode")
        ahb_write(CMD, 32'h1);
      if (case_name == "clear_taken")
        ahb_expect(STATUS, 32'h2, 32'h2);
    end

    // The first beat can be taken at the fourth clk edge after the write's
    // data phase ends, the earliest at which the token must carry it.
    wait_clk(3);
    if (sweep_token && !control[MODE_WRITE] && !control[CLEAR])
      nan_phase_align();
  endtask

  initial begin : act_stream
    int index;
    int my_epoch;
    bit events_done;
    bit hook_done;
    logic [7:0] control;

    index = 0;
    my_epoch = 0;
    events_done = 1'b0;
    hook_done = 1'b0;
    wait (act_go);
    forever begin
      @(posedge clk);
      if (act_valid && act_ready) begin
        if (index % 16 == 0) begin
          if (index / 16 < MAX_TOKENS)
            token_start[index / 16] = cycle;
          tokens_sent++;
          if (late_beat_due) begin
            late_beat_due = 1'b0;
            late_beat_time = $realtime;
          end
        end
        if (act_pace && index % 16 != 15)
          pace_open = 1'b0;
        index++;
        events_done = 1'b0;
        hook_done = 1'b0;
      end
      #(drive_delay);
      if (my_epoch != epoch) begin
        my_epoch = epoch;
        index = 0;
        events_done = 1'b0;
        hook_done = 1'b0;
      end
      if (act_valid && !act_ready)
        continue;
      act_valid = 1'b0;
      act_last = 1'b0;
      if (index >= token_count * 16)
        continue;
      if (index == 16 && !act_release)
        continue;
      control = control_of(index / 16);
      if (index % 16 == 0 && !events_done) begin
        events_done = 1'b1;
        token_events(index / 16);
        if (my_epoch != epoch)
          continue;
        if (case_name == "clear_taken" && late_clear(index / 16 + 1))
          late_clear_beat(index / 16);
      end
      if (index % 16 == 8 && !hook_done) begin
        hook_done = 1'b1;
        if (control[FABRIC_RESET] && case_name != "reset_clear")
          fabric_reset(control[MODE_WRITE], control[MODE_VALUE]);
      end
      if (index % 16 == 6 && !hook_done && control[CORE_RESET] && case_name == "core_pulse" &&
          pulse_turn(index / 16)) begin
        hook_done = 1'b1;
        core_pulse(act_mem[index % (case_tokens * 16)]);
        my_epoch = epoch;
        index = 0;
        continue;
      end
      if (index % 16 == 6 && !hook_done && control[CORE_RESET] && !core_reset_done && case_name != "core_pulse") begin
        hook_done = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 3000 && group_beats[3] < 64; wait_cycles++)
          wait_clk(1);
        // Stop the drain for 40 cycles first, so the reset also finds
        // beats waiting in the drain FIFO, and none may come out after it.
        ready_hold = 1'b1;
        wait_clk(40);
        act_valid = 1'b1;
        act_data = act_mem[index % (case_tokens * 16)];
        core_reset();
        my_epoch = epoch;
        index = 0;
        continue;
      end
      if (act_pace && index % 16 != 15 && !pace_open)
        continue;
      if (random_below(DRAW_ACT, 100) < act_gap_percent)
        continue;
      if ($realtime - clk_edge < drive_delay / 2.0 || $realtime - clk_edge > clk_period - drive_delay / 2.0)
        fail($sformatf("activation beat %0d offered at a clk edge, where the stream can miss its transfer", index));
      act_valid = 1'b1;
      act_data = act_mem[index % (case_tokens * 16)];
      act_last = index % 16 == 15 ? control[LAST] :
                 (index % 16 == 5 && control[EARLY_LAST]) || act_pace ||
                 (index % 16 == 7 && control[FABRIC_RESET] && !control[MODE_WRITE] && misplaced_before_reset);
    end
  end

  // GRADIENT STREAM
  initial begin : grad_stream
    int index;
    int my_epoch;
    int hold;

    index = 0;
    my_epoch = 0;
    hold = 0;
    wait (streams_go);
    forever begin
      @(posedge clk);
      if (grad_valid && grad_ready) begin
        index++;
        grad_beats_sent++;
      end
      #(drive_delay);
      if (my_epoch != epoch) begin
        my_epoch = epoch;
        index = 0;
        grad_valid = 1'b0;
      end
      if (grad_valid && !grad_ready)
        continue;
      grad_valid = 1'b0;
      if (hold > 0) begin
        hold--;
        continue;
      end
      if (index >= token_count * 16)
        continue;
      if (random_below(DRAW_GRAD, 100) < grad_gap_percent) begin
        if (random_below(DRAW_GRAD, 40) == 0)
          hold = 30 + random_below(DRAW_GRAD, 60);
        continue;
      end
      grad_valid = 1'b1;
      grad_data = grad_mem[index % (case_tokens * 16)];
    end
  end

  // DRAIN RECEIVER
  initial begin : drain_receiver
    int stretch;
    int pattern;

    stretch = 0;
    pattern = ready_pattern;
    wait (started);
    forever begin
      @(posedge clk);
      #(drive_delay);
      pattern = ready_pattern;
      if (ready_pattern == 4)
        pattern = tiles_done % 3 + 1;
      else if (ready_pattern == 5)
        pattern = int'(cycle / 700 % 4);
      if (ready_hold)
        pattern = 6;
      case (pattern)
        0: drain_ready = 1'b1;
        6: drain_ready = 1'b0;
        1: begin
          if (stretch == 0) begin
            drain_ready = !drain_ready;
            stretch = drain_ready ? 20 + random_below(DRAW_DRAIN, 80) : 150 + random_below(DRAW_DRAIN, 400);
          end
          stretch--;
        end
        2: drain_ready = random_below(DRAW_DRAIN, 2) == 1;
        default: begin
          if (drain_ready) begin
            if (stretch > 0)
              stretch--;
            else
              drain_ready = 1'b0;
          end else if (drain_valid && random_below(DRAW_DRAIN, 4) == 0) begin
            drain_ready = 1'b1;
            stretch = random_below(DRAW_DRAIN, 40);
          end
        end
      endcase
    end
  end

  // DRAIN CHECKER
  logic [271:0] expected;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [271:0] last_beat = '0;

  always @(posedge clk) begin
    if (started && last_valid && !last_ready && hold_check_on) begin
      if (!drain_valid)
        fail("drain_valid fell before its beat was taken");
      else if ({drain_tag, drain_data} !== last_beat)
        fail($sformatf("drain beat changed while drain_ready was low: tag %04h became %04h", last_beat[271:256],
                       drain_tag));
    end
    last_valid <= drain_valid;
    last_ready <= drain_ready;
    last_beat <= {drain_tag, drain_data};
    if (started && drain_valid && drain_ready && drain_check_on)
      check_beat(drain_tag, drain_data);
  end

  // Beats of one group arrive in the model's order, so the group's own count
  // gives the expected beat, and a lost, repeated or late beat shows as a
  // tag mismatch.
  task automatic check_beat(logic [15:0] tag, logic [255:0] data);
    int group = int'(tag[8:7]);
    int count = group_beats[group];
    int tile = count / GROUP_BEATS;
    int row = count % GROUP_BEATS / 2;
    int beat_set = count % 2;
    int phase;

    if ($isunknown({tag, data})) begin
      fail($sformatf("drain beat with unknown bits: tag %04h", tag));
      return;
    end
    if (tile >= tile_count) begin
      fail($sformatf("drain beat beyond the case's %0d tiles: tag %04h", tile_count, tag));
      return;
    end
    // Every column of this case has a gate slope of 1, whatever the model
    // gives.
    if (case_name == "gate_slope" && !tag[9])
      for (int column = 0; column < 8; column++)
        if (!(data[32 * column +: 32] inside {32'h3F7F_0000, 32'h3F80_0000, 32'h3F81_0000})) begin
          slope_misses++;
          if (slope_misses <= 8)
            fail($sformatf("gate beat tag %04h column %0d is 0x%08h, expected 1.0 within one BF16 unit", tag,
                           8 * group + column, data[32 * column +: 32]));
          else
            errors++;
        end
    expected = drain_mem[tile % case_tiles * TILE_BEATS + row * 8 + group * 2 + beat_set];
    expected[271:266] += 6'(tile / case_tiles * case_tiles);
    if (tag !== expected[271:256] || data !== expected[255:0]) begin
      mismatches++;
      wrong_beats[tile] = wrong_beats.exists(tile) ? wrong_beats[tile] + 1 : 1;
      if (mismatches <= 4)
        fail($sformatf("wrong drain beat %0d of group %0d in tile %0d of the run: tag got %04h expected %04h\n  expected %064h\n  got      %064h",
                       count, group, tile, tag, expected[271:256], expected[255:0], data));
      else
        errors++;
    end
    group_beats[group] = count + 1;
    if (group_beats[0] >= (tiles_done + 1) * GROUP_BEATS && group_beats[1] >= (tiles_done + 1) * GROUP_BEATS &&
        group_beats[2] >= (tiles_done + 1) * GROUP_BEATS && group_beats[3] >= (tiles_done + 1) * GROUP_BEATS) begin
      tiles_done++;
      if (wrong_beats.exists(tiles_done - 1))
        fail($sformatf("tile %0d drained with %0d of its %0d beats wrong", tiles_done - 1, wrong_beats[tiles_done - 1],
                       TILE_BEATS));
      else
        $display("%0t: tile %0d drained, %0d beats", $realtime, tiles_done - 1, TILE_BEATS);
    end

    // With drain_ready held high, every beat leaves its partition's read six
    // cycles earlier, so group p owns port cycles 2p and 2p+1 of an
    // eight-cycle frame.
    if (slot_check) begin
      phase = int'((cycle + 64 - longint'(2 * group + beat_set)) % 8);
      if (!slot_origin_valid) begin
        slot_origin_valid = 1'b1;
        slot_origin = phase;
      end else if (phase != slot_origin) begin
        fail($sformatf("drain beat tag %04h left at frame phase %0d, expected %0d", tag, (phase + 2 * group + beat_set) % 8,
                       (slot_origin + 2 * group + beat_set) % 8));
      end
    end
  endtask

  // RESET WINDOW
  // A transfer may still complete at the third clk edge after rst_n falls,
  // and the first one after it rises may come at the fourth, so no handshake
  // or drain beat is allowed from the fourth edge after the fall through the
  // third after the rise.
  always @(posedge clk)
    if (window_check_on && (act_valid && act_ready || grad_valid && grad_ready || drain_valid))
      fail($sformatf("transfer or drain beat during core reset (act %b%b grad %b%b drain_valid %b)", act_valid, act_ready,
                     grad_valid, grad_ready, drain_valid));

  task automatic core_reset();
    logic [31:0] data;

    $display("%0t: core reset with traffic in flight", $realtime);
    #(clk_period * 0.4 - drive_delay);
    rst_n = 1'b0;
    hold_check_on = 1'b0;
    wait_clk(3);
    window_check_on = 1'b1;
    drain_check_on = 1'b0;
    epoch++;
    act_data = act_mem[0];
    act_last = 1'b0;

    // registers live on through a core reset
    repeat (24)
      @(posedge hclk);
    ahb_expect(STATUS, 32'h8, 32'h9);
    ahb_expect(CTRL, 32'h1);
    ahb_expect(ERROR, 32'h4);
    ahb_write(ERROR, 32'h4);
    ahb_expect(ERROR, 32'h0);
    ahb_write(CMD, 32'h1);
    ahb_expect(STATUS, 32'h2, 32'hB);

    wait_clk(30);
    #(clk_period * 0.4 - drive_delay);
    rst_n = 1'b1;
    wait_clk(3);
    window_check_on = 1'b0;
    group_beats = '{0, 0, 0, 0};
    wrong_beats.delete();
    tiles_done = 0;
    tokens_sent = 0;
    slot_origin_valid = 1'b0;
    drain_check_on = 1'b1;
    hold_check_on = 1'b1;
    ready_hold = 1'b0;
    core_reset_done = 1'b1;

    // The caller goes back to its stream at once, because the beat it holds
    // may be taken in the first cycle after the reset.
    fork
      begin
        for (int edges = 0; edges < 18 && !(act_ready && grad_ready); edges++)
          @(posedge clk);
        if (!(act_ready && grad_ready))
          fail("act_ready and grad_ready not both high within 16 cycles of the end of the core reset");
        do
          ahb_read(STATUS, data);
        while (!data[0]);
        ahb_expect(TILES, 32'h0);
      end
    join_none
  endtask

  // FABRIC RESET
  // The activation stream is held between beats, so a clear written before
  // the reset can only be dropped. The first reset cuts a CTRL write whose address phase comes at the second
  // hclk edge after hresetn falls. Whether that data phase ends before the
  // synchronized reset or is dropped by it, the write must leave no trace.
  // The second reset has no open transfer and is followed by a write in the
  // first cycle after hresetn rises, which must be kept.
  task automatic fabric_reset(bit write_after, bit value);
    logic [31:0] data;
    bit response_error;

    $display("%0t: fabric reset with traffic in flight", $realtime);
    if (!write_after && misplaced_before_reset) begin
      // beat 7 carried a misplaced act_last
      ahb_read(12'h01C, data, 1'b1);
      repeat (16)
        @(posedge hclk);
      burst_reset(3'b101);
    end
    ahb_read(12'h01C, data, 1'b1);
    ahb_expect(ERROR, 32'h4);
    ahb_write(CMD, 32'h1);
    ahb_expect(STATUS, 32'hB, 32'hB);
    ahb_take();
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;

    if (!write_after) begin
      set_op(0, 1'b1, CTRL, 32'h1);
      fork
        begin
          @(posedge hclk);
          #(drive_delay);
          drive_address(0);
          @(posedge hclk);
          #(drive_delay);
          drive_address(-1);
          ahb_hwdata = 32'h1;
          response_error = 1'b0;
          do begin
            @(posedge hclk);
            response_error |= ahb_hresp;
          end while (!ahb_hready);
          if (response_error)
            fail("CTRL write cut by the fabric reset got an ERROR response");
        end
        begin
          repeat (8)
            @(posedge hclk);
          #(hclk_period * 0.3);
          hresetn = 1'b1;
        end
      join
    end else begin
      repeat (8) begin
        @(posedge hclk);
        if (!ahb_hreadyout)
          fail("ahb_hreadyout low during a fabric reset with no open data phase");
      end
      // A read of ID waits behind the held write, so the write must keep
      // its own address through the hold.
      set_op(0, 1'b1, CTRL, 32'(value));
      set_op(1, 1'b0, ID, '0);
      first_transfer_after_rise(2, 4);
      check_response(0, 1'b0);
      check_response(1, 1'b0);
      if (op_rdata[1] !== ID_VALUE)
        fail($sformatf("ID read behind the first write after the fabric reset gave 0x%08h", op_rdata[1]));
    end
    #(drive_delay);
    ahb_give();

    ahb_expect(CTRL, write_after ? 32'(value) : 32'h0);
    ahb_expect(ERROR, 32'h0);
    ahb_expect(STATUS, 32'h1, 32'hB);
    wait_clk(20);
  endtask

  // SHORT CORE RESET
  // rst_n is low at one clk edge alone, once on each token marked for a core
  // reset, in case order and one a pass. The first comes while both streams
  // take beats and the second while a drain runs with drain_ready high.
  // Gradients stall during a drain, so one pulse cannot meet all three ports
  // busy. Edges are counted from the one before the fall, so rst_n is low at
  // edge 1. The last transfer before the reset can complete at edge 3 and the
  // logic behind the ports is reset at edge 5, so act_ready, grad_ready and
  // drain_valid must be low at edges 4 and 5 and open together at edge 6 or
  // 7. The stream offers beat 0 of token 0 again from edge 3 on.
  int pulses_done = 0;

  function automatic bit pulse_turn(int token);
    int earlier = 0;

    for (int i = 0; i < token % case_tokens; i++)
      earlier += int'(ctrl_mem[i][CORE_RESET]);
    return earlier == pulses_done;
  endfunction

  task automatic core_pulse(logic [127:0] beat);
    logic [31:0] data;
    bit running;

    running = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 3000 && !running; wait_cycles++) begin
      #(drive_delay);
      if (pulses_done == 0)
        running = act_ready && grad_valid && grad_ready;
      else
        running = act_ready && drain_valid && drain_ready;
      if (!running)
        wait_clk(1);
    end
    if (!running)
      fail($sformatf("no cycle with the %s taking beats for the short core reset",
                     pulses_done == 0 ? "streams" : "drain"));

    $display("%0t: core reset low at one clk edge, with the %s taking beats", $realtime,
             pulses_done == 0 ? "streams" : "drain and activations");
    act_valid = 1'b1;
    act_data = beat;
    #(clk_period * 0.4 - 2 * drive_delay);
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    #(drive_delay);

    epoch++;
    act_data = act_mem[0];
    act_last = 1'b0;
    group_beats = '{0, 0, 0, 0};
    wrong_beats.delete();
    tiles_done = 0;
    tokens_sent = 0;
    slot_origin_valid = 1'b0;
    pulses_done++;

    fork
      begin
        int open_edge;

        open_edge = 0;
        for (int edge_number = 4; edge_number <= 24 && open_edge == 0; edge_number++) begin
          @(posedge clk);
          if (act_ready || grad_ready || drain_valid) begin
            open_edge = edge_number;
            if (!act_ready || !grad_ready)
              fail($sformatf("ports opened apart after the short core reset (act_ready %b grad_ready %b drain_valid %b)",
                             act_ready, grad_ready, drain_valid));
          end
        end
        $display("%0t: ports open again at clk edge %0d", $realtime, open_edge);
        if (open_edge != 6 && open_edge != 7)
          fail($sformatf("with rst_n low at clk edge 1 alone, the ports opened at edge %0d, expected 6 or 7", open_edge));
        do
          ahb_read(STATUS, data);
        while (!data[0]);
        ahb_expect(TILES, 32'h0);
      end
    join_none
  endtask

  // COUNTERS THROUGH A FABRIC RESET
  // With the core idle, TILES, TOKENS and STATUS are read in turn in every
  // hclk cycle from inside a fabric reset of three hclk cycles. A read that
  // ends before hresetn rises may be cut by the reset. Every later one must
  // give the core's state, and the first of them, held through the reset,
  // ends at the 4th or 5th hclk edge after the rise. Each burst starts on
  // another register, so the held read meets all three.
  task automatic counter_burst(int first);
    logic [11:0] order [3];
    string names [3];
    logic [31:0] expected [3];
    realtime rise_time;
    int first_after;
    int done_edge;
    int register;

    order = '{TILES, TOKENS, STATUS};
    names = '{"TILES", "TOKENS", "STATUS"};
    expected = '{32'(tile_count), 32'(token_count), 32'h1};
    ahb_take();
    for (int i = 0; i < MAX_OPS; i++)
      set_op(i, 1'b0, order[(first + i) % 3], '0);
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    fork
      ahb_run(MAX_OPS);
      begin
        repeat (3)
          @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b1;
        rise_time = $realtime;
      end
    join

    first_after = -1;
    for (int i = 0; i < MAX_OPS; i++) begin
      check_response(i, 1'b0);
      if (op_done[i] < rise_time)
        continue;
      register = (first + i) % 3;
      done_edge = int'((op_done[i] - rise_time) / hclk_period + 0.5);
      if (first_after < 0) begin
        first_after = i;
        if (done_edge != 4 && done_edge != 5)
          fail($sformatf("first read after the fabric reset ended at hclk edge %0d after the rise, expected 4 or 5",
                         done_edge));
      end
      if (op_rdata[i] !== expected[register])
        fail($sformatf("%s read at hclk edge %0d after the fabric reset gave 0x%08h, expected 0x%08h", names[register],
                       done_edge, op_rdata[i], expected[register]));
    end
    if (first_after < 0)
      fail("no read of the burst ended after the fabric reset");
    ahb_give();
  endtask

  // CLEAR AFTER A TAKEN CLEAR
  // In this case a clear on two tokens in a row means that the second CMD
  // write is made after the first of them has taken the first clear. Its
  // data phase ends 0 to 3 clk cycles after that token's first beat, one
  // offset a tile, and the token that must carry it waits 300 cycles.
  realtime late_period = 0.0;

  function automatic bit late_clear(int token);
    return token > 0 && token < token_count && control_of(token)[CLEAR] && control_of(token - 1)[CLEAR];
  endfunction

  // The write's address phase is driven at the second hclk edge from here,
  // so the edge that ends its data phase is known before the beat is
  // offered. The bench clock periods are whole picoseconds, so the edges
  // ahead follow from one measured period.
  task automatic late_clear_beat(int token);
    realtime write_end;
    realtime next_edge;
    int tile;

    tile = 0;
    for (int i = 0; i < token; i++)
      tile += int'(control_of(i)[LAST]);
    late_offset = tile % 4;

    @(posedge clk);
    late_period = $realtime;
    @(posedge clk);
    late_period = $realtime - late_period;

    ahb_take();
    set_op(0, 1'b1, CMD, 32'h1);
    late_write_busy = 1'b1;
    @(posedge hclk);
    write_end = $realtime + 3.0 * hclk_period;
    fork
      begin
        ahb_run(1);
        check_response(0, 1'b0);
        late_write_time = op_done[0];
        ahb_give();
        late_write_busy = 1'b0;
      end
    join_none

    forever begin
      @(posedge clk);
      next_edge = $realtime + late_period;
      if (write_end - next_edge < (late_offset + 1) * late_period)
        break;
    end
    #(drive_delay);
    if (!act_ready)
      fail("act_ready low when the first beat timed against the CMD write was offered");
    late_beat_due = 1'b1;
  endtask

  task automatic late_clear_wait();
    int measured;

    wait (!late_write_busy);
    measured = int'((late_write_time - late_beat_time) / late_period - 0.5);
    $display("%0t: CMD write ended %0d clk cycles after the first beat of the token that took the clear before it",
             $realtime, measured);
    if (late_write_time < late_beat_time || measured != late_offset)
      fail($sformatf("CMD write ended %0d clk cycles after the first beat that took the clear, planned %0d", measured,
                     late_offset));
    wait_clk(300);
    ahb_expect(STATUS, 32'h2, 32'h2);
  endtask

  // CLEAR AFTER A FABRIC RESET
  // Each tile of this case is a token A, a fabric reset, a CMD write at a
  // planned hclk edge and a token B with the clear. Edges are counted from
  // the one before hresetn falls, so hresetn is low at edges 1 to n and edge
  // k after the rise is edge n+k. Each pass places the write in its own way,
  // with one tile for each reset length or offset.
  localparam int LONG_RESET = 6;

  function automatic void reset_clear_plan(int tile, output int low_edges, output int address_edge,
                                           output int end_edge);
    int position;

    position = tile % case_tiles;
    case (tile / case_tiles % 4)
      // address phase at edge 5 after the rise
      0: begin
        low_edges = position + 1;
        address_edge = low_edges + 5;
      end
      // Address phase while the synchronized reset is asserted. With hresetn
      // low at two edges or more, edge 4 is inside it whichever edges the
      // synchronizer takes. A one-edge pulse leaves no such edge, and edge 3
      // is inside it only where the synchronizer takes the earlier edges, as
      // the simulator does.
      1: begin
        low_edges = position + 1;
        address_edge = low_edges == 1 ? 3 : 4;
      end
      // address phase 0 to 6 cycles after the block leaves reset
      2: begin
        low_edges = 1;
        address_edge = low_edges + 3 + position;
      end
      default: begin
        low_edges = LONG_RESET;
        address_edge = low_edges + 3 + position;
      end
    endcase
    end_edge = address_edge < low_edges + 4 ? low_edges + 4 : address_edge + 1;
  endfunction

  // A waits for the tile before to drain. B waits until A has been
  // accumulated, then the reset, the write and the STATUS reads around it
  // run beside the stream, which offers B's first beat just after the third
  // clk edge after the planned end of the write. A STATUS read directly ahead
  // of the write only fits where the write's address phase comes at edge 4
  // after the rise or later, so STATUS is also read before the reset.
  task automatic reset_clear_events(int token);
    logic [7:0] control;
    int tile;
    int low_edges;
    int address_edge;
    int end_edge;
    bit read_first;
    realtime edge_zero;
    realtime write_end;
    int edges_after;

    control = control_of(token);
    tile = 0;
    for (int i = 0; i < token; i++)
      tile += int'(control_of(i)[LAST]);
    if (!control[CLEAR]) begin
      wait (tiles_done == tile && !late_write_busy);
      wait_clk(1);
      return;
    end

    // A's derivative (216 cycles on one engine) and row loop (128) end well
    // within this wait.
    wait_clk(600);
    ahb_expect(STATUS, 32'h1, 32'h3);

    reset_clear_plan(tile, low_edges, address_edge, end_edge);
    read_first = address_edge - 1 >= low_edges + 3;
    ahb_take();
    if (read_first)
      set_op(0, 1'b0, STATUS, '0);
    set_op(int'(read_first), 1'b1, CMD, 32'h1);
    set_op(int'(read_first) + 1, 1'b0, STATUS, '0);
    late_write_busy = 1'b1;
    late_beat_time = 0.0;
    @(posedge hclk);
    edge_zero = $realtime;
    write_end = edge_zero + end_edge * hclk_period;
    fork
      begin
        #(hclk_period * 0.3);
        hresetn = 1'b0;
        repeat (low_edges)
          @(posedge hclk);
        #(hclk_period * 0.3);
        hresetn = 1'b1;
      end
      reset_clear_write(read_first, address_edge - int'(read_first), low_edges, end_edge, edge_zero);
    join_none

    // an edge that falls on the write's end is not after it
    edges_after = 0;
    while (edges_after < 3) begin
      @(posedge clk);
      if ($realtime > write_end + 0.0005)
        edges_after++;
    end
    #(drive_delay);
    if (!act_ready)
      fail("act_ready low when the first beat after the CMD write was offered");
    late_beat_due = 1'b1;
  endtask

  task automatic reset_clear_write(bit read_first, int first_edge, int low_edges, int end_edge, realtime edge_zero);
    int write_index;
    int done_edge;
    int beat_edge;

    write_index = int'(read_first);
    repeat (first_edge - 2)
      @(posedge hclk);
    ahb_run(write_index + 2);
    for (int i = 0; i < write_index + 2; i++)
      check_response(i, 1'b0);
    if (read_first && op_rdata[0][1] !== 1'b0)
      fail($sformatf("STATUS read just ahead of the CMD write gave 0x%08h, expected clear_pending 0", op_rdata[0]));
    if (op_rdata[write_index + 1][1] !== 1'b1)
      fail($sformatf("STATUS read right after the CMD write gave 0x%08h, expected clear_pending 1",
                     op_rdata[write_index + 1]));
    late_write_time = op_done[write_index];
    done_edge = int'((late_write_time - edge_zero) / hclk_period) - low_edges;
    ahb_give();

    wait (late_beat_time > 0.0);
    beat_edge = int'($ceil((late_beat_time - late_write_time - 0.0005) / clk_step));
    $display("%0t: hresetn low at %0d hclk edges, CMD write ended at edge %0d after the rise, first beat at clk edge %0d after it",
             $realtime, low_edges, done_edge, beat_edge);
    if (done_edge != end_edge - low_edges)
      fail($sformatf("CMD write after a fabric reset of %0d edges ended at hclk edge %0d after the rise, planned %0d",
                     low_edges, done_edge, end_edge - low_edges));
    if (beat_edge != 4)
      fail($sformatf("first beat after the CMD write taken at clk edge %0d after the write ended, planned 4", beat_edge));
    late_write_busy = 1'b0;
  endtask

  // FIRST TRANSFER AFTER HRESETN RISES
  // Runs the prepared transfers with hresetn rising just after the edge before
  // the first address phase, and counts hclk rising edges from the rise to the
  // end of the first data phase. The simulator has no metastability, so the
  // earlier of the edges that the interface allows is exact.
  task automatic first_transfer_after_rise(int count, int expected_edge);
    int done_edge;

    done_edge = 0;
    fork
      ahb_run(count, 1'b1);
      begin
        wait (hresetn);
        for (int edges = 1; edges <= 8 && done_edge == 0; edges++) begin
          @(posedge hclk);
          if (edges > 1 && ahb_hready)
            done_edge = edges;
        end
      end
    join
    if (done_edge != expected_edge)
      fail($sformatf("first transfer after hresetn rose ended at hclk edge %0d, expected %0d (test_mode %b)", done_edge,
                     expected_edge, test_mode));
  endtask

  // REGISTERS IN TEST MODE
  // With test_mode high the register block takes its flop reset from hresetn
  // itself, so a write and its read-back must complete while hresetn is high.
  // A block held in reset would hold the data phase for good, so the wait is
  // bounded and the run ends there.
  task automatic bypass_register_test();
    fork
      begin
        fork
          begin
            ahb_write(CTRL, 32'h1);
            ahb_expect(CTRL, 32'h1);
            ahb_write(CTRL, 32'h0);
            ahb_expect(CTRL, 32'h0);
          end
          begin
            repeat (40)
              @(posedge hclk);
            fail("CTRL write and read-back with test_mode high not done within 40 hclk cycles");
            $display("BENCH FAIL");
            $finish;
          end
        join_any
        disable fork;
      end
    join
  endtask

  // NAN SWEEP
  // Each NaN-checked token of the special case raises ERROR[1] once, at about
  // the same time after its last beat. Too few such tokens exist for a sweep
  // of fixed offsets, so the first flag is watched to learn that time, and
  // each later token gets its clearing write aimed at the cycle in which the
  // flag before it arrived. The last one before the final check has its write
  // well ahead, since that check needs the flag.
  localparam int NAN_WRITE = 4;

  function automatic int edge_after(realtime origin, realtime moment);
    return int'((moment - origin) / hclk_period);
  endfunction

  function automatic realtime hclk_phase(realtime moment);
    realtime ahead;

    ahead = hclk_edge - moment;
    while (ahead <= 0.0)
      ahead += hclk_period;
    return ahead;
  endfunction

  // The flag of a NaN-checked token can arrive one hclk edge earlier or later
  // with the phase of its last beat against hclk. Hold the first beat of each
  // later token until its last beat, 15 clk cycles on, falls at the phase of
  // the first token's own, so that every flag arrives at the same edge.
  task automatic nan_phase_align();
    realtime phase;

    if (nan_phase < 0.0)
      return;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      phase = hclk_phase(clk_edge + 16 * clk_step);
      if (phase > nan_phase - 0.0005 && phase < nan_phase + 0.0005)
        return;
      wait_clk(1);
    end
    fail($sformatf("no clk edge within 2000 cycles at %0.3f ns before an hclk edge", nan_phase));
  endtask

  task automatic nan_sweep(bit leave_set);
    realtime last_beat;
    realtime origin;
    int set_edge;
    int aim;
    bit left_set;
    logic [31:0] data;
    realtime write_done;

    set_edge = -1;
    left_set = 1'b1;
    @(posedge clk iff (act_valid && act_ready && act_last));
    last_beat = $realtime;
    @(posedge hclk);
    origin = $realtime;
    if (nan_phase < 0.0)
      nan_phase = origin - last_beat;
    else if (origin - last_beat < nan_phase - 0.0005 || origin - last_beat > nan_phase + 0.0005)
      fail($sformatf("last beat of a NaN-checked token %0.3f ns before an hclk edge, the first token's %0.3f ns",
                     origin - last_beat, nan_phase));

    if (nan_arrival < 0) begin
      for (int burst = 0; burst < 200 && set_edge < 0; burst++) begin
        ahb_take();
        for (int i = 0; i < MAX_OPS; i++)
          set_op(i, 1'b0, i == MAX_OPS - 2 ? STATUS : ERROR, '0);
        ahb_run(MAX_OPS);
        check_burst_status(MAX_OPS, 3'b010, "ERROR[1] watch");
        for (int i = 0; i < MAX_OPS && set_edge < 0; i++)
          if (burst_read(i, ERROR) && op_rdata[i][1])
            set_edge = edge_after(origin, op_done[i]) - 1;
        ahb_give();
      end
      if (set_edge < 0) begin
        fail("NaN token left ERROR[1] clear");
      end else begin
        clear_error_status(3'b010, 3'b000);
        nan_clears_seen++;
        left_set = 1'b0;
      end
    end else begin
      if (leave_set)
        aim = nan_arrival - 5;
      else if (nan_set_won > 0 && nan_clears_seen == 0)
        aim = nan_arrival + 3;
      else
        aim = nan_arrival;
      // the write's data phase ends seven edges after the call
      repeat (aim - 7)
        @(posedge hclk);
      ahb_take();
      for (int i = 0; i < MAX_OPS; i++)
        set_op(i, 1'b0, i == NAN_WRITE + 2 ? STATUS : ERROR, '0);
      set_op(NAN_WRITE, 1'b1, ERROR, 32'h2);
      ahb_run(MAX_OPS);
      check_burst_status(MAX_OPS, 3'b010, $sformatf("ERROR[1] clearing write %0d cycles after the last beat", aim));
      for (int i = 0; i < NAN_WRITE && set_edge < 0; i++)
        if (op_rdata[i][1])
          set_edge = edge_after(origin, op_done[i]) - 1;
      if (set_edge >= 0) begin
        left_set = 1'b0;
        if (!op_rdata[NAN_WRITE + 1][1])
          nan_clears_seen++;
      end else if (op_rdata[NAN_WRITE + 1][1]) begin
        set_edge = edge_after(origin, op_done[NAN_WRITE]);
        nan_set_won++;
      end else if (op_rdata[NAN_WRITE + 2][3] || op_rdata[NAN_WRITE + 3][1]) begin
        set_edge = edge_after(origin, op_done[op_rdata[NAN_WRITE + 2][3] ? NAN_WRITE + 1 : NAN_WRITE + 2]);
      end
      write_done = op_done[NAN_WRITE];
      ahb_give();
      // no read of the burst placed the flag
      if (left_set && set_edge < 0) begin
        repeat (24)
          @(posedge hclk);
        ahb_read(ERROR, data);
        // a flag set in the cycle before the write is cleared unseen
        if (data[1])
          set_edge = aim + 4;
        else
          set_edge = aim - 1;
        left_set = data[1];
      end
      $display("%0t: ERROR[1] clearing write at hclk edge %0d after the last beat, flag set at edge %0d", $realtime,
               edge_after(origin, write_done), set_edge);
      if (leave_set && !left_set)
        fail($sformatf("ERROR[1] cleared by a write aimed five cycles ahead of it (edge %0d, flag at %0d)", aim,
                       set_edge));
    end

    repeat (24)
      @(posedge hclk);
    expect_error_status({1'b0, left_set, 1'b0});
    nan_cleared = !left_set;
    nan_arrival = set_edge;
    nan_sweep_busy = 1'b0;
  endtask

  task automatic nan_sweep_result();
    $display("%0t: ERROR[1] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times", $realtime,
             nan_set_won, nan_clears_seen);
    if (nan_set_won == 0 || nan_clears_seen == 0)
      fail($sformatf("ERROR[1] sweep met the flag in the clearing cycle %0d times and cleared it %0d times",
                     nan_set_won, nan_clears_seen));
  endtask

  // MISPLACED LAST SWEEP
  // Every paced beat carries a misplaced act_last, let go one hclk cycle
  // later for each offset into a burst of ERROR reads with a write clearing
  // ERROR[0] in its fifth cycle. An ERROR read right after that write shows
  // bit 0 only if the flag was set in the clearing cycle. Three passes start
  // a third of a cycle apart, so that no beat near a clock edge skips that
  // cycle in all of them, and a fourth reads STATUS right after the write.
  localparam int SWEEP_OFFSETS = 6;
  localparam int SWEEP_WRITE = 4;

  task automatic paced_beat();
    pace_open = 1'b1;
    wait (!pace_open);
  endtask

  task automatic misplaced_last_sweep();
    logic [31:0] data;
    int set_won;
    int cleared;
    int status_read;
    logic [31:0] error_after;

    set_won = 0;
    cleared = 0;

    // the first beat waits for the clear written ahead of its token
    paced_beat();
    repeat (20)
      @(posedge hclk);
    expect_error_status(3'b001);
    clear_error_status(3'b001, 3'b000);

    for (int pass = 0; pass < 4; pass++) begin
      status_read = pass < 3 ? SWEEP_WRITE + 2 : SWEEP_WRITE + 1;
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        ahb_take();
        for (int i = 0; i < MAX_OPS; i++)
          set_op(i, 1'b0, i == status_read ? STATUS : ERROR, '0);
        set_op(SWEEP_WRITE, 1'b1, ERROR, 32'h1);
        fork
          ahb_run(MAX_OPS);
          begin
            repeat (offset)
              @(posedge hclk);
            #(hclk_period * (pass % 3) / 3.0);
            paced_beat();
          end
        join
        check_burst_status(MAX_OPS, 3'b001, $sformatf("ERROR[0] sweep offset %0d", offset));
        error_after = op_rdata[pass < 3 ? SWEEP_WRITE + 1 : SWEEP_WRITE + 2];
        if (pass < 3 && error_after[0])
          set_won++;
        else if (op_rdata[SWEEP_WRITE - 1][0] && !error_after[0])
          cleared++;
        ahb_give();

        repeat (20)
          @(posedge hclk);
        ahb_read(ERROR, data);
        if (data[0]) begin
          expect_error_status(3'b001);
          clear_error_status(3'b001, 3'b000);
        end else begin
          expect_error_status(3'b000);
        end
      end
    end
    $display("%0t: ERROR[0] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times", $realtime,
             set_won, cleared);
    if (set_won == 0 || cleared == 0)
      fail($sformatf("ERROR[0] sweep met the flag in the clearing cycle %0d times and cleared it %0d times", set_won,
                     cleared));

    // with ERROR[2] also set, clearing one of the two leaves the error bit
    ahb_read(12'h01C, data, 1'b1);
    paced_beat();
    repeat (20)
      @(posedge hclk);
    expect_error_status(3'b101);
    clear_error_status(3'b001, 3'b100);
    clear_error_status(3'b100, 3'b000);
    ahb_read(12'h01C, data, 1'b1);
    paced_beat();
    repeat (20)
      @(posedge hclk);
    // ERROR[0] stays set for the closing check
    clear_error_status(3'b100, 3'b001);
    act_pace = 1'b0;
  endtask

  // REGISTER TESTS
  task automatic register_test();
    logic [31:0] data;

    repeat (100)
      @(posedge hclk);
    ahb_expect(ID, ID_VALUE);
    ahb_expect(CTRL, 32'h0);
    ahb_expect(CMD, 32'h0);
    ahb_expect(STATUS, 32'h1);
    ahb_expect(TILES, 32'h0);
    ahb_expect(TOKENS, 32'h0);
    ahb_expect(ERROR, 32'h0);

    // read and write
    ahb_write(CTRL, 32'hFFFF_FFFF);
    ahb_expect(CTRL, 32'h1);
    ahb_write(CTRL, 32'hFFFF_FFFE);
    ahb_expect(CTRL, 32'h0);
    ahb_write(CMD, 32'hFFFF_FFFE);
    ahb_expect(CMD, 32'h0);
    ahb_expect(STATUS, 32'h1);
    ahb_take();
    foreach (op_write[i])
      set_op(i, i % 2 == 0, CTRL, 32'(i / 2 % 2 == 0));
    ahb_run(MAX_OPS);
    for (int i = 0; i < MAX_OPS; i++) begin
      check_response(i, 1'b0);
      if (i % 2 == 1 && op_rdata[i][0] !== (i / 2 % 2 == 0))
        fail($sformatf("back-to-back read of CTRL after a write gave 0x%08h", op_rdata[i]));
    end
    ahb_give();

    // IDLE and BUSY transfers do nothing
    ahb_take();
    set_op(0, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b00);
    set_op(1, 1'b1, CTRL, 32'h1, 3'd2, 1'b0, 2'b01);
    set_op(2, 1'b1, 12'h001, 32'h1, 3'd0, 1'b0, 2'b00);
    ahb_run(3);
    for (int i = 0; i < 3; i++)
      check_response(i, 1'b0);
    ahb_give();
    ahb_expect(CTRL, 32'h0);
    ahb_expect(ERROR, 32'h0);

    // read-only registers ignore writes
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(TILES, 32'hFFFF_FFFF);
    ahb_write(TOKENS, 32'hFFFF_FFFF);
    ahb_write(ID, 32'h0);
    ahb_expect(ID, ID_VALUE);
    ahb_expect(STATUS, 32'h1);
    ahb_expect(TILES, 32'h0);
    ahb_expect(TOKENS, 32'h0);
    ahb_expect(ERROR, 32'h0);

    // bus errors
    ahb_read(12'h01C, data, 1'b1);
    ahb_expect(ERROR, 32'h4);
    expect_error_status(3'b100);
    ahb_write(ERROR, 32'h0);
    ahb_expect(ERROR, 32'h4);
    expect_error_status(3'b100);
    ahb_write(ERROR, 32'h4);
    ahb_expect(ERROR, 32'h0);
    ahb_read(12'h01C, data, 1'b1);
    clear_error_status(3'b100, 3'b000);
    ahb_write(12'h020, 32'h1, 1'b1);
    ahb_read(12'hFFC, data, 1'b1);
    ahb_write(12'h002, 32'h1, 1'b1);
    ahb_read(12'h005, data, 1'b1);
    ahb_write(CTRL, 32'h1, 1'b1, 3'd0);
    ahb_write(CTRL, 32'h1, 1'b1, 3'd1);
    ahb_read(ID, data, 1'b1, 3'd1);
    ahb_write(CMD, 32'h1, 1'b1, 3'd0);
    ahb_expect(CTRL, 32'h0);
    ahb_expect(STATUS, 32'h9);
    ahb_expect(ERROR, 32'h4);
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_expect(ERROR, 32'h0);
    ahb_expect(STATUS, 32'h1);

    // clearing write next to an error response
    // ERROR[2] is set in the first cycle of an error response, and no write
    // data phase of this slave can share that cycle, so the clearing write
    // comes directly after the response, then directly before one.
    ahb_take();
    set_op(0, 1'b0, 12'h040, '0);
    set_op(1, 1'b1, ERROR, 32'h4);
    set_op(2, 1'b0, STATUS, '0);
    set_op(3, 1'b0, ERROR, '0);
    ahb_run(4);
    check_response(0, 1'b1);
    for (int i = 1; i < 4; i++)
      check_response(i, 1'b0);
    if (op_rdata[2][3] !== 1'b0 || op_rdata[3] !== 32'h0)
      fail($sformatf("clearing write right after an error response: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
                     op_rdata[3]));
    ahb_give();
    ahb_read(12'h01C, data, 1'b1);
    ahb_take();
    set_op(0, 1'b1, ERROR, 32'h4);
    set_op(1, 1'b0, 12'h040, '0);
    set_op(2, 1'b0, STATUS, '0);
    set_op(3, 1'b0, ERROR, '0);
    ahb_run(4);
    check_response(1, 1'b1);
    check_response(0, 1'b0);
    check_response(2, 1'b0);
    check_response(3, 1'b0);
    if (op_rdata[2][3] !== 1'b1 || op_rdata[3] !== 32'h4)
      fail($sformatf("error response right after a clearing write: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
                     op_rdata[3]));
    ahb_give();
    clear_error_status(3'b100, 3'b000);

    // an error response followed at once by a good transfer
    ahb_take();
    set_op(0, 1'b0, 12'h040, '0);
    set_op(1, 1'b1, CTRL, 32'h1);
    set_op(2, 1'b0, CTRL, '0);
    ahb_run(3);
    check_response(0, 1'b1);
    check_response(1, 1'b0);
    check_response(2, 1'b0);
    if (op_rdata[2][0] !== 1'b1)
      fail("CTRL write behind an ERROR response was lost");
    ahb_give();
    ahb_write(ERROR, 32'h4);
    ahb_write(CTRL, 32'h0);

    // wait states from another subordinate hold our address phase
    other_waits = 3;
    ahb_take();
    set_op(0, 1'b1, 12'h100, 32'hDEAD_BEEE, 3'd2, 1'b1);
    set_op(1, 1'b1, CTRL, 32'h1);
    set_op(2, 1'b0, 12'h104, '0, 3'd2, 1'b1);
    set_op(3, 1'b0, ID, '0);
    set_op(4, 1'b0, 12'h108, '0, 3'd2, 1'b1);
    set_op(5, 1'b0, CTRL, '0);
    ahb_run(6);
    other_waits = 0;
    for (int i = 1; i < 6; i += 2)
      check_response(i, 1'b0);
    if (op_rdata[3] !== ID_VALUE)
      fail($sformatf("ID read behind wait states gave 0x%08h", op_rdata[3]));
    if (op_rdata[5][0] !== 1'b1)
      fail("CTRL write behind wait states was lost");
    ahb_give();
    ahb_write(CTRL, 32'h0);
    ahb_expect(CTRL, 32'h0);
    ahb_expect(ERROR, 32'h0);
  endtask

  // CASE DATA AND SETTINGS
  // A file that cannot be opened leaves the memory as it was, so the
  // counts are cleared first and a missing case then fails as unusable.
  function automatic bit load_case(string name);
    case_name = name;
    info_mem = '{default: 'x};
    $readmemh({"tests/cases/", case_name, "/info.hex"}, info_mem);
    $readmemh({"tests/cases/", case_name, "/ctrl.hex"}, ctrl_mem);
    $readmemh({"tests/cases/", case_name, "/act.hex"}, act_mem);
    $readmemh({"tests/cases/", case_name, "/grad.hex"}, grad_mem);
    $readmemh({"tests/cases/", case_name, "/drain.hex"}, drain_mem);
    case_tokens = int'(info_mem[0]);
    case_tiles = int'(info_mem[1]);
    passes = $isunknown(info_mem[3]) ? 1 : int'(info_mem[3]);
    token_count = case_tokens * passes;
    tile_count = case_tiles * passes;
    nan_expected = info_mem[2][0];
    if ($isunknown(info_mem[0]) || case_tokens == 0 || case_tokens > MAX_TOKENS || case_tiles > MAX_TILES ||
        passes == 0)
      return 1'b0;
    early_last_seen = 1'b0;
    for (int i = 0; i < case_tokens; i++)
      early_last_seen |= ctrl_mem[i][EARLY_LAST];

    act_gap_percent = 0;
    grad_gap_percent = 0;
    ready_pattern = 0;
    slot_check = 1'b1;
    case (case_name)
      "backpressure": begin
        act_gap_percent = 15;
        grad_gap_percent = 15;
        ready_pattern = 4;
        slot_check = 1'b0;
      end
      "clear_mode": grad_gap_percent = 20;
      "random": begin
        act_gap_percent = random_below(DRAW_MAIN, 30);
        grad_gap_percent = random_below(DRAW_MAIN, 30);
        ready_pattern = 5;
        slot_check = 1'b0;
      end
      default: ;
    endcase
    return 1'b1;
  endfunction

  // NEXT CASE OF A RUN
  // Both resets are asserted together with the streams and the drain idle,
  // as at power-up, and the counts of the case before are dropped. The
  // streams restart on the epoch change and then compare their index with
  // the new token count, so the case is loaded in that same time step.
  task automatic next_case(string name);
    logic [31:0] data;

    $display("%0t: both resets ahead of case %s", $realtime, name);
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    repeat (8)
      @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    #(drive_delay);
    do
      ahb_read(STATUS, data);
    while (!data[0]);

    @(posedge clk);
    #(drive_delay / 2.0);
    if (!load_case(name)) begin
      $display("ERROR: no usable case in tests/cases/%s", name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%0t: case %s: %0d tokens, %0d tiles", $realtime, case_name, token_count, tile_count);
    group_beats = '{0, 0, 0, 0};
    wrong_beats.delete();
    tiles_done = 0;
    tokens_sent = 0;
    grad_beats_sent = 0;
    slot_origin_valid = 1'b0;
    mismatches = 0;
    slope_misses = 0;
    pulses_done = 0;
    core_reset_done = 1'b0;
    epoch++;
  endtask

  // ONE CASE
  // Traffic and closing checks of the loaded case, from the first STATUS
  // read that shows the core ready.
  task automatic play_case();
    logic [31:0] data;
    int intervals;
    longint unsigned interval_sum;
    int token_in_tile;

    if (case_name == "ahb")
      register_test();
    if (case_name == "core_reset")
      ahb_read(12'h01C, data, 1'b1);

    // TRAFFIC
    // The register run lets one gradient token in ahead of its activations,
    // and the edges run one activation token ahead of its gradients. The
    // unit must show busy while it holds only that token.
    if (case_name == "edges") begin
      act_release = 1'b0;
      act_go = 1'b1;
      wait (tokens_sent > 0);
      wait_clk(300);
      ahb_expect(STATUS, 32'h5, 32'h5);

      // Gradients then run ahead until the unit stops taking them. A token
      // taken beyond its gradient slots would overwrite one not yet started.
      streams_go = 1'b1;
      wait (grad_beats_sent >= 48);
      wait_clk(200);
      act_release = 1'b1;
    end
    streams_go = 1'b1;
    if (case_name == "ahb") begin
      wait (grad_beats_sent >= 16);
      wait_clk(100);
      ahb_expect(STATUS, 32'h5, 32'h5);
    end
    act_pace = case_name == "ahb";
    act_go = 1'b1;
    if (case_name == "ahb")
      misplaced_last_sweep();
    if (case_name == "ahb" || case_name == "random") begin
      wait (tokens_sent > 0);
      ahb_expect(STATUS, 32'h5, 32'h5);
    end

    // busy while the last tile drains with both streams done
    wait (group_beats[0] >= (tile_count - 1) * GROUP_BEATS + GROUP_BEATS / 2);
    ahb_expect(STATUS, 32'h5, 32'h5);
    wait (tiles_done == tile_count);
    repeat (300)
      @(posedge clk);
    if (case_name == "fabric_counts")
      for (int first = 0; first < 3; first++)
        counter_burst(first);

    // CLOSING CHECKS
    if (act_valid || grad_valid)
      fail("the streams did not finish the case");
    for (int group = 0; group < 4; group++)
      if (group_beats[group] != tile_count * GROUP_BEATS)
        fail($sformatf("group %0d gave %0d drain beats, expected %0d", group, group_beats[group], tile_count * GROUP_BEATS));
    ahb_expect(STATUS, {28'h0, nan_expected | early_last_seen, 3'b001});
    ahb_expect(TILES, 32'(tile_count));
    ahb_expect(TOKENS, 32'(token_count));
    ahb_expect(ERROR, {29'h0, 1'b0, nan_expected, early_last_seen});
    if (case_name == "workload") begin
      interval_sum = 0;
      intervals = 0;
      token_in_tile = 0;
      // Four tokens of a tile load while the previous tile drains, so the
      // intervals are counted from the seventh token of each tile.
      for (int token = 0; token < token_count && token < MAX_TOKENS; token++) begin
        if (token_in_tile >= 6) begin
          interval_sum += token_start[token] - token_start[token - 1];
          intervals++;
        end
        token_in_tile = control_of(token)[LAST] ? 0 : token_in_tile + 1;
      end
      if (intervals == 0)
        fail("no steady-state tokens to measure");
      else
        $display("FIGURE token_cycles %0d", (interval_sum + 64'(intervals) - 1) / 64'(intervals));
    end
    $display("%0d tokens, %0d tiles, %0d errors", token_count, tile_count, errors);
  endtask

  // RUN
  initial begin : main
    longint unsigned watchdog_cycles;
    logic [31:0] data;
    string run_cases [$];

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    for (int draw = 0; draw < 4; draw++) begin
      random_state[draw] = 32'h9E37_79B9 ^ 32'((seed * 4 + draw) * 747796405);
      if (random_state[draw] == 0)
        random_state[draw] = 32'h1;
    end

    // The repairs run plays five cases one after another.
    if (test_name == "repairs") begin
      run_cases.push_back("core_pulse");
      run_cases.push_back("fabric_counts");
      run_cases.push_back("clear_taken");
      run_cases.push_back("gate_slope");
      run_cases.push_back("reset_clear");
    end else begin
      run_cases.push_back(test_name);
    end

    // WATCHDOG
    watchdog_cycles = 0;
    foreach (run_cases[i]) begin
      info_mem = '{default: 'x};
      $readmemh({"tests/cases/", run_cases[i], "/info.hex"}, info_mem);
      passes = $isunknown(info_mem[3]) ? 1 : int'(info_mem[3]);
      watchdog_cycles += 6000 + 64'(int'(info_mem[0]) * passes) * 700 + 64'(int'(info_mem[1]) * passes) * 5000;
    end

    if (!load_case(run_cases[0])) begin
      $display("ERROR: no usable case in tests/cases/%s", run_cases[0]);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s seed %0d: %0d tokens, %0d tiles, clk %0.3f ns", case_name, seed, token_count, tile_count,
             clk_period);

    fork
      begin
        #(clk_period * watchdog_cycles);
        fail($sformatf("watchdog after %0d cycles: %0d tokens sent, %0d tiles drained, group beats %0d %0d %0d %0d",
                       watchdog_cycles, tokens_sent, tiles_done, group_beats[0], group_beats[1], group_beats[2],
                       group_beats[3]));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // RESET
    // The register run leaves its first reset through the synchronizer
    // bypass, which is otherwise never exercised, and uses the registers
    // before test_mode falls. Its first write is offered as hresetn rises.
    test_mode = case_name == "ahb";
    misplaced_before_reset = case_name == "fabric_reset";
    run_clocks();
    repeat (8)
      @(posedge hclk);
    if (case_name == "ahb") begin
      ahb_take();
      set_op(0, 1'b1, CTRL, 32'h1);
      first_transfer_after_rise(1, 3);
      check_response(0, 1'b0);
      ahb_give();
      ahb_expect(CTRL, 32'h1);
    end else begin
      #(hclk_period * 0.3);
      hresetn = 1'b1;
    end
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    #(drive_delay);
    if (case_name == "ahb")
      bypass_register_test();
    test_mode = 1'b0;
    started = 1'b1;
    do
      ahb_read(STATUS, data);
    while (!data[0]);

    play_case();
    for (int number = 1; number < run_cases.size(); number++) begin
      next_case(run_cases[number]);
      play_case();
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
