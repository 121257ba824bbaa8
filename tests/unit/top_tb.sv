// Unit bench of the top with stand-in partitions: resets, registers, credits and the drain merge.
`timescale 1ns / 1ps

module top_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILES = 12'h00C;
  localparam logic [11:0] TOKENS = 12'h010;
  localparam logic [11:0] ERROR = 12'h014;
  localparam logic [11:0] ID = 12'h018;
  localparam int WATCHDOG_CYCLES = 200000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] act_data = '0;
  logic         act_last = 1'b0;
  logic         grad_valid = 1'b0;
  logic         grad_ready;
  logic [95:0]  grad_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [255:0] drain_data;
  logic [15:0]  drain_tag;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [64:0]  scan_in = '0;
  logic [64:0]  scan_out;

  dwu_top dut (.*);

  // The bus gives a high ready while no data phase of this slave is open, as an
  // interconnect does. Tying it to ahb_hreadyout alone would lock a four-state run at
  // x, because the address-phase registers have no reset.
  logic data_phase = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // CLOCKS
  always #0.4545 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // BOOKKEEPING
  string  test_name;
  int     errors = 0;
  int     seed = 1;
  int     ready_mode = 0;        // 0 always high, 1 random, 2 long stalls
  bit     ready_was_low = 0;
  int     port_beats [4];
  logic [6:0] next_row [4];
  logic   next_set [4];
  int     tile_beats [64];
  int     tokens_sent = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic longint now_cycle();
    return dut.u_part_nw.cycle;
  endfunction

  function automatic logic [7:0] tag_of(int group, int index);
    case (group)
      0: return dut.u_part_nw.tags[index];
      1: return dut.u_part_sw.tags[index];
      2: return dut.u_part_ne.tags[index];
      default: return dut.u_part_se.tags[index];
    endcase
  endfunction

  function automatic longint pop_slot(int group);
    case (group)
      0: return dut.u_part_nw.slot_cycles.pop_front();
      1: return dut.u_part_sw.slot_cycles.pop_front();
      2: return dut.u_part_ne.slot_cycles.pop_front();
      default: return dut.u_part_se.slot_cycles.pop_front();
    endcase
  endfunction

  // HANDSHAKES
  // Every ready output of the top comes from registers, so it is sampled at the falling
  // edge and the transfer counted at the rising edge that follows.
  task automatic act_edge(output bit taken);
    @(negedge clk);
    taken = act_valid && act_ready;
    @(posedge clk);
  endtask

  task automatic grad_edge(output bit taken);
    @(negedge clk);
    taken = grad_valid && grad_ready;
    @(posedge clk);
  endtask

  task automatic bus_edge(output bit ready);
    @(negedge hclk);
    ready = ahb_hready;
    @(posedge hclk);
  endtask

  // DRAIN PORT
  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      0: drain_ready <= 1'b1;
      1: drain_ready <= ($urandom % 4) != 0;
      default: drain_ready <= ($urandom % 64) < 8 ? ~drain_ready : drain_ready;
    endcase
  end

  always @(negedge clk) begin
    logic [1:0] group;
    logic       set;
    logic [6:0] row;
    logic [5:0] tile;
    longint     slot;
    if (!drain_ready) begin
      ready_was_low = 1;
    end
    if (rst_n && drain_valid && drain_ready) begin
      {tile, set, group, row} = drain_tag;
      for (int j = 0; j < 8; j++) begin
        if (drain_data[32*j +: 32] != {4'(j), group, set, row, tile, 12'hA5C}) begin
          fail($sformatf("drain data %h does not match tag %h", drain_data[32*j +: 32], drain_tag));
        end
      end
      if (row != next_row[group] || set != next_set[group]) begin
        fail($sformatf("group %0d sent row %0d set %0d, expected row %0d set %0d",
                       group, row, set, next_row[group], next_set[group]));
      end
      next_set[group] = ~set;
      next_row[group] = set ? row + 7'd1 : row;
      port_beats[group]++;
      tile_beats[tile]++;
      // With drain_ready high throughout, the gate beat reaches the port register
      // four cycles after the partition's ports, the up beat one cycle later.
      if (!set) begin
        slot = pop_slot(group);
        if (!ready_was_low && now_cycle() - slot != 8) begin
          fail($sformatf("gate beat of group %0d reached the port %0d cycles after its slot",
                         group, now_cycle() - slot));
        end
      end
    end
  end

  // STREAM DRIVERS
  // Drivers change inputs 0.1 ns after a rising edge, so that the falling edge that
  // samples ready always comes before the rising edge that moves the beat.
  task automatic send_act_token(logic last, int misplaced_beat);
    bit taken;
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < 16; beat++) begin
      act_valid <= 1'b1;
      act_data <= {8{8'(tokens_sent), 4'(beat), 4'h3}};
      act_last <= (beat == 15) ? last : (beat == misplaced_beat);
      do act_edge(taken); while (!taken);
      #0.1;
    end
    act_valid <= 1'b0;
    act_last <= 1'b0;
    tokens_sent++;
  endtask

  task automatic send_grad_token(bit nan);
    bit taken;
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < 16; beat++) begin
      grad_valid <= 1'b1;
      grad_data <= {80'(beat), (nan && beat == 5) ? 16'h7FC0 : 16'h3F80};
      do grad_edge(taken); while (!taken);
      #0.1;
    end
    grad_valid <= 1'b0;
  endtask

  task automatic send_tokens(int count, bit last_on_final);
    fork
      for (int t = 0; t < count; t++) begin
        send_act_token(last_on_final && t == count - 1, -1);
      end
      for (int t = 0; t < count; t++) begin
        send_grad_token(1'b0);
      end
    join
  endtask

  // REGISTER PORT
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic resp);
    bit ready;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    ahb_hsize <= size;
    do bus_edge(ready); while (!ready);
    #0.1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    resp = 1'b0;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      resp |= ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    ahb_access(1'b1, address, wdata, 3'd2, rdata, resp);
    if (resp) begin
      fail($sformatf("write to %h got an error response", address));
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] rdata;
    logic        resp;
    ahb_access(1'b0, address, '0, 3'd2, rdata, resp);
    if (resp || (rdata & mask) != expected) begin
      fail($sformatf("read of %h gave %h (response %b), expected %h under %h", address, rdata, resp, expected, mask));
    end
  endtask

  // Two writes back to back: the second address phase overlaps the first data phase.
  task automatic ahb_write_pair(logic [11:0] first_address, logic [31:0] first_data,
                                logic [11:0] second_address, logic [31:0] second_data);
    bit ready;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= first_address;
    ahb_hsize <= 3'd2;
    do bus_edge(ready); while (!ready);
    #0.1;
    ahb_haddr <= second_address;
    ahb_hwdata <= first_data;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      if (ahb_hresp) begin
        fail("first of two back-to-back writes got an error response");
      end
      @(posedge hclk);
    end while (!ready);
    #0.1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= second_data;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      if (ahb_hresp) begin
        fail("second of two back-to-back writes got an error response");
      end
      @(posedge hclk);
    end while (!ready);
  endtask

  // BURSTS
  // Transfers 0 to count-1 back to back, each address phase overlapping the
  // data phase before it.
  localparam int BURST_MAX = 8;
  logic        burst_write [BURST_MAX];
  logic [11:0] burst_address [BURST_MAX];
  logic [31:0] burst_wdata [BURST_MAX];
  logic [31:0] burst_rdata [BURST_MAX];
  logic        burst_resp [BURST_MAX];
  realtime     burst_end [BURST_MAX];

  function automatic void set_burst(int index, logic write, logic [11:0] address, logic [31:0] wdata = '0);
    burst_write[index] = write;
    burst_address[index] = address;
    burst_wdata[index] = wdata;
  endfunction

  task automatic ahb_burst(int count);
    bit ready;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= burst_write[0];
    ahb_haddr <= burst_address[0];
    ahb_hsize <= 3'd2;
    do bus_edge(ready); while (!ready);
    for (int i = 0; i < count; i++) begin
      #0.1;
      if (i + 1 < count) begin
        ahb_hwrite <= burst_write[i + 1];
        ahb_haddr <= burst_address[i + 1];
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
      ahb_hwdata <= burst_wdata[i];
      burst_resp[i] = 1'b0;
      do begin
        @(negedge hclk);
        ready = ahb_hready;
        burst_resp[i] |= ahb_hresp;
        burst_rdata[i] = ahb_hrdata;
        @(posedge hclk);
      end while (!ready);
      burst_end[i] = $realtime;
      if (burst_resp[i] != (burst_address[i][11:2] > 10'd6 || burst_address[i][1:0] != 2'b00)) begin
        fail($sformatf("transfer %0d of a burst, to %h, got response %b", i, burst_address[i], burst_resp[i]));
      end
    end
  endtask

  function automatic bit burst_read(int index, logic [11:0] address);
    return index >= 0 && index < BURST_MAX && !burst_write[index] && burst_address[index] == address;
  endfunction

  // Flags only rise between two reads, so an ERROR read just before a STATUS
  // read with a flag set needs STATUS[3] at 1, and one just after with no
  // flag set needs it at 0.
  function automatic void check_burst_status(int count, logic [2:0] flags, string what);
    for (int i = 0; i < count; i++) begin
      if (burst_read(i, ERROR) && (burst_rdata[i] & ~{29'd0, flags}) != 0) begin
        fail($sformatf("%s: ERROR read %0d gave %h, expected bits %h at most", what, i, burst_rdata[i], flags));
      end
      if (!burst_read(i, STATUS)) begin
        continue;
      end
      if (burst_read(i - 1, ERROR) && burst_rdata[i - 1] != 0 && burst_rdata[i][3] !== 1'b1) begin
        fail($sformatf("%s: STATUS read %0d gave %h after ERROR read %h", what, i, burst_rdata[i], burst_rdata[i - 1]));
      end
      if (i + 1 < count && burst_read(i + 1, ERROR) && burst_rdata[i + 1] == 0 && burst_rdata[i][3] !== 1'b0) begin
        fail($sformatf("%s: STATUS read %0d gave %h before ERROR read %h", what, i, burst_rdata[i],
                       burst_rdata[i + 1]));
      end
    end
  endfunction

  // ERROR, STATUS and ERROR back to back with no flag on its way.
  task automatic expect_error_status(logic [2:0] flags);
    set_burst(0, 1'b0, ERROR);
    set_burst(1, 1'b0, STATUS);
    set_burst(2, 1'b0, ERROR);
    ahb_burst(3);
    if (burst_rdata[0] !== {29'd0, flags} || burst_rdata[2] !== {29'd0, flags}) begin
      fail($sformatf("ERROR reads %h and %h around a STATUS read, expected %h", burst_rdata[0], burst_rdata[2], flags));
    end
    if (burst_rdata[1][3] !== (flags != 0)) begin
      fail($sformatf("STATUS reads %h with ERROR %h", burst_rdata[1], flags));
    end
  endtask

  // A write-1-to-clear of ERROR, then STATUS in the next transfer.
  task automatic clear_error_status(logic [2:0] clear, logic [2:0] flags);
    set_burst(0, 1'b1, ERROR, {29'd0, clear});
    set_burst(1, 1'b0, STATUS);
    set_burst(2, 1'b0, ERROR);
    ahb_burst(3);
    if (burst_rdata[1][3] !== (flags != 0)) begin
      fail($sformatf("STATUS read right after writing %h to ERROR gave %h, expected error %b", clear, burst_rdata[1],
                     flags != 0));
    end
    if (burst_rdata[2] !== {29'd0, flags}) begin
      fail($sformatf("ERROR reads %h after writing %h to it, expected %h", burst_rdata[2], clear, flags));
    end
  endtask

  task automatic wait_drained(int tiles);
    int waited = 0;
    while (tile_beats[tiles - 1] < 1024 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (tile_beats[tiles - 1] != 1024) begin
      fail($sformatf("tile %0d left the port with %0d beats", tiles - 1, tile_beats[tiles - 1]));
    end
    repeat (40) @(posedge hclk);
    ahb_expect(TILES, 32'hFFFF, 32'(tiles));
  endtask

  task automatic start(bit both);
    ready_mode = 0;
    ready_was_low = 0;
    tokens_sent = 0;
    for (int g = 0; g < 4; g++) begin
      port_beats[g] = 0;
      next_row[g] = '0;
      next_set[g] = 1'b0;
    end
    for (int t = 0; t < 64; t++) begin
      tile_beats[t] = 0;
    end
    rst_n <= 1'b0;
    if (both) begin
      hresetn <= 1'b0;
    end
    repeat (8) @(posedge hclk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (300) @(posedge clk);
  endtask

  // TESTS
  task automatic test_stream();
    logic [5:0] tile_of_token [6] = '{0, 0, 0, 1, 1, 2};
    start(1);
    send_tokens(3, 1);
    wait_drained(1);
    ready_mode = 1;
    send_tokens(2, 1);
    wait_drained(2);
    ready_mode = 2;
    send_tokens(1, 1);
    wait_drained(3);
    ahb_expect(TOKENS, 32'hFFFF_FFFF, 32'd6);
    for (int g = 0; g < 4; g++) begin
      if (port_beats[g] != 768) begin
        fail($sformatf("group %0d sent %0d beats, expected 768", g, port_beats[g]));
      end
      for (int t = 0; t < 6; t++) begin
        if (tag_of(g, t) != {tile_of_token[t], 2'b00}) begin
          fail($sformatf("token %0d of group %0d had tag %h", t, g, tag_of(g, t)));
        end
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] rdata;
    logic        resp;
    start(1);
    ahb_expect(ID, 32'hFFFF_FFFF, 32'h4457_5501);
    ahb_expect(STATUS, 32'hF, 32'h1);

    // A write reaches the token whose first beat is taken at the fourth clk edge after
    // its data phase. Mode takes effect at a first token, and a clear rides on exactly
    // one token however often it is written.
    ahb_write(CTRL, 32'd1);
    repeat (2) @(posedge clk);
    send_tokens(1, 0);
    ahb_write(CTRL, 32'd0);
    ahb_write(CMD, 32'd1);
    repeat (2) @(posedge clk);
    send_tokens(1, 1);
    ahb_write(CMD, 32'd1);
    ahb_write(CMD, 32'd1);
    ahb_expect(STATUS, 32'h2, 32'h2);
    send_tokens(2, 1);
    repeat (20) @(posedge hclk);
    ahb_expect(STATUS, 32'h2, 32'h0);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'd0);
    for (int g = 0; g < 4; g++) begin
      if (tag_of(g, 0) != 8'h01 || tag_of(g, 1) != 8'h02 || tag_of(g, 2) != 8'h06 || tag_of(g, 3) != 8'h04) begin
        fail($sformatf("group %0d tags %h %h %h %h, expected 01 02 06 04",
                       g, tag_of(g, 0), tag_of(g, 1), tag_of(g, 2), tag_of(g, 3)));
      end
    end

    // Error flags: misplaced last, NaN gradient, bad access.
    fork
      send_act_token(1'b0, 7);
      send_grad_token(1'b1);
    join
    ahb_access(1'b0, STATUS, '0, 3'd1, rdata, resp);
    if (!resp) begin
      fail("halfword read got no error response");
    end
    ahb_access(1'b1, 12'h01C, 32'd1, 3'd2, rdata, resp);
    if (!resp) begin
      fail("write outside the register map got no error response");
    end
    repeat (20) @(posedge hclk);
    ahb_expect(ERROR, 32'h7, 32'h7);
    ahb_expect(STATUS, 32'h8, 32'h8);
    ahb_write(ERROR, 32'h5);
    ahb_expect(ERROR, 32'h7, 32'h2);
    ahb_expect(STATUS, 32'h8, 32'h8);
    ahb_write(TOKENS, 32'd99);
    ahb_expect(TOKENS, 32'hFFFF_FFFF, 32'd5);
  endtask

  task automatic test_reset();
    bit taken;
    bit ready;
    int last_taken;
    int first_taken;
    int waits;
    logic [31:0] rdata;
    logic        resp;
    start(1);

    // Core reset with act_valid held high: count edges from the fall and the rise. The
    // simulator has no metastability, so the earlier of the two edges allowed is exact.
    @(posedge clk);
    #0.1;
    act_valid <= 1'b1;
    repeat (5) @(posedge clk);
    #0.2;
    rst_n <= 1'b0;
    last_taken = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      act_edge(taken);
      if (taken) begin
        last_taken = edge_count;
      end
    end
    if (last_taken != 3) begin
      fail($sformatf("last transfer after the core reset fell at edge %0d", last_taken));
    end
    ahb_write(CMD, 32'd1);
    repeat (20) @(posedge hclk);
    ahb_expect(STATUS, 32'hB, 32'h2);
    @(posedge clk);
    #0.3;
    rst_n <= 1'b1;
    first_taken = 0;
    for (int edge_count = 1; edge_count <= 8 && first_taken == 0; edge_count++) begin
      act_edge(taken);
      if (taken) begin
        first_taken = edge_count;
      end
    end
    if (first_taken != 5) begin
      fail($sformatf("first transfer after the core reset rose at edge %0d", first_taken));
    end
    #0.1;
    for (int beat = 1; beat < 16; beat++) begin
      do act_edge(taken); while (!taken);
    end
    #0.1;
    act_valid <= 1'b0;
    repeat (300) @(posedge clk);

    // The clear written during the core reset rides on the first token after it.
    send_tokens(1, 1);
    wait_drained(1);
    for (int g = 0; g < 4; g++) begin
      if (tag_of(g, 0) != 8'h02) begin
        fail($sformatf("group %0d first token after the core reset had tag %h", g, tag_of(g, 1)));
      end
    end

    // Fabric reset: a read whose data phase is open when the synchronized reset
    // asserts ends at once with OKAY and zero data.
    ahb_write(CTRL, 32'd1);
    @(posedge hclk);
    #0.2;
    hresetn <= 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= ID;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(negedge hclk);
    if (!ahb_hready || ahb_hresp || ahb_hrdata != '0) begin
      fail($sformatf("read open as the fabric reset asserted gave ready %b response %b data %h",
                     ahb_hready, ahb_hresp, ahb_hrdata));
    end
    @(posedge hclk);

    // With no data phase open, hreadyout stays high through the reset.
    repeat (6) begin
      bus_edge(ready);
      if (!ready) begin
        fail("hreadyout fell during a fabric reset with no data phase open");
      end
    end

    // A write offered in the cycle hresetn rises is taken while the synchronized
    // reset is still asserted. Its data phase waits for the reset to end, then
    // completes and takes effect.
    #0.1;
    hresetn <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= CTRL;
    bus_edge(ready);
    if (!ready) begin
      fail("address phase in the cycle hresetn rose was not offered with hready high");
    end
    #0.1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'd1;
    waits = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      if (ahb_hresp) begin
        fail("first write after the fabric reset got an error response");
      end
      waits += !ready;
      @(posedge hclk);
    end while (!ready && waits < 8);
    if (waits == 0 || waits > 3) begin
      fail($sformatf("first write after the fabric reset waited %0d cycles", waits));
    end
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'd1);

    // An ERROR response whose first cycle is given as the fabric reset arrives keeps
    // ahb_hresp high in its second cycle.
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= STATUS;
    ahb_hsize <= 3'd1;
    hresetn <= 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    if (ahb_hready || !ahb_hresp) begin
      fail($sformatf("first ERROR cycle at the fabric reset gave ready %b response %b", ahb_hready, ahb_hresp));
    end
    @(negedge hclk);
    if (!ahb_hready || !ahb_hresp) begin
      fail($sformatf("second ERROR cycle in the fabric reset gave ready %b response %b", ahb_hready, ahb_hresp));
    end
    repeat (6) @(posedge hclk);
    #0.2;
    hresetn <= 1'b1;
    repeat (6) @(posedge hclk);
    ahb_expect(ERROR, 32'h7, 32'h0);
    ahb_expect(CTRL, 32'hFFFF_FFFF, 32'd0);
    ahb_expect(TILES, 32'hFFFF, 32'd1);
  endtask

  // ERROR BIT OF STATUS
  // One core event a token: a misplaced act_last on beat 0 for ERROR[0], a NaN
  // gradient beat for ERROR[1].
  localparam int SWEEP_OFFSETS = 16;
  localparam int SWEEP_LEAD = 6;
  localparam int SWEEP_WRITE = 4;

  task automatic send_error_token(int flag);
    fork
      send_act_token(1'b0, flag == 0 ? 0 : -1);
      send_grad_token(flag == 1);
    join
  endtask

  // A burst reads ERROR in every cycle, with a write clearing the flag in its
  // fifth cycle. The event starts up to six hclk cycles ahead of the burst,
  // and one cycle later for each offset.
  // The ERROR read right after the write shows the flag only if it was set in
  // the clearing cycle. The first four passes start a quarter cycle apart, so
  // that an event near a clock edge cannot skip the clearing cycle in all of
  // them, and the fifth reads STATUS right after the write.
  task automatic sweep_flag(int flag);
    logic [2:0]  mask;
    int          set_won;
    int          cleared;
    int          status_read;
    logic [31:0] after;
    logic [31:0] rdata;
    logic        resp;
    mask = 3'b001 << flag;
    set_won = 0;
    cleared = 0;
    for (int pass = 0; pass < 5; pass++) begin
      status_read = pass < 4 ? SWEEP_WRITE + 2 : SWEEP_WRITE + 1;
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        for (int i = 0; i < BURST_MAX; i++) begin
          set_burst(i, 1'b0, i == status_read ? STATUS : ERROR);
        end
        set_burst(SWEEP_WRITE, 1'b1, ERROR, {29'd0, mask});
        fork
          begin
            repeat (SWEEP_LEAD) @(posedge hclk);
            ahb_burst(BURST_MAX);
          end
          begin
            repeat (offset) @(posedge hclk);
            #(0.5 * (pass % 4));
            send_error_token(flag);
          end
        join
        check_burst_status(BURST_MAX, mask, $sformatf("ERROR[%0d] sweep offset %0d", flag, offset));
        after = burst_rdata[pass < 4 ? SWEEP_WRITE + 1 : SWEEP_WRITE + 2];
        if (pass < 4 && (after & mask) != 0) begin
          set_won++;
        end else if ((burst_rdata[SWEEP_WRITE - 1] & mask) != 0 && (after & mask) == 0) begin
          cleared++;
        end
        repeat (20) @(posedge hclk);
        ahb_access(1'b0, ERROR, '0, 3'd2, rdata, resp);
        if ((rdata & mask) != 0) begin
          expect_error_status(mask);
          clear_error_status(mask, 3'b000);
        end else begin
          expect_error_status(3'b000);
        end
      end
    end
    $display("ERROR[%0d] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times",
             flag, set_won, cleared);
    if (set_won == 0 || cleared == 0) begin
      fail($sformatf("ERROR[%0d] sweep met the flag in the clearing cycle %0d times and cleared it %0d times",
                     flag, set_won, cleared));
    end
  endtask

  // STATUS is read in every cycle while hresetn falls and rises again. The
  // read whose address phase falls in the reset is held, so it is the first
  // transfer after the reset.
  task automatic burst_reset(logic [2:0] flags);
    realtime fall_time;
    realtime rise_time;
    int      first_after;
    expect_error_status(flags);
    for (int i = 0; i < BURST_MAX; i++) begin
      set_burst(i, 1'b0, STATUS);
    end
    fork
      ahb_burst(BURST_MAX);
      begin
        repeat (3) @(posedge hclk);
        #0.6;
        hresetn <= 1'b0;
        fall_time = $realtime;
        repeat (6) @(posedge hclk);
        #0.6;
        hresetn <= 1'b1;
        rise_time = $realtime;
      end
    join
    first_after = -1;
    for (int i = 0; i < BURST_MAX; i++) begin
      if (burst_end[i] < fall_time && burst_rdata[i][3] !== 1'b1) begin
        fail($sformatf("STATUS read %0d, before the fabric reset, gave %h with ERROR %h", i, burst_rdata[i], flags));
      end
      if (burst_end[i] > rise_time && first_after < 0) begin
        first_after = i;
      end
    end
    if (first_after < 0) begin
      fail("no STATUS read of the burst was held through the fabric reset");
    end else begin
      // core_ready and busy come through the crossing and are not checked here
      if ((burst_rdata[first_after] & 32'hFFFF_FFFA) != 0) begin
        fail($sformatf("first STATUS read after the fabric reset gave %h", burst_rdata[first_after]));
      end
      for (int i = first_after + 1; i < BURST_MAX; i++) begin
        if (burst_rdata[i][3] !== 1'b0) begin
          fail($sformatf("STATUS read %0d after the fabric reset gave %h", i, burst_rdata[i]));
        end
      end
    end
    expect_error_status(3'b000);
  endtask

  task automatic test_errors();
    logic [31:0] rdata;
    logic        resp;
    start(1);
    expect_error_status(3'b000);
    sweep_flag(0);
    sweep_flag(1);

    // ERROR[2] is set in the first cycle of an error response, and no write
    // data phase can share that cycle, so the clearing write comes directly
    // after the response, then directly before one.
    set_burst(0, 1'b0, 12'h040);
    set_burst(1, 1'b1, ERROR, 32'h4);
    set_burst(2, 1'b0, STATUS);
    set_burst(3, 1'b0, ERROR);
    ahb_burst(4);
    if (burst_rdata[2][3] !== 1'b0 || burst_rdata[3] !== 32'h0) begin
      fail($sformatf("clearing write right after an error response: STATUS %h, ERROR %h", burst_rdata[2],
                     burst_rdata[3]));
    end
    ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
    expect_error_status(3'b100);
    set_burst(0, 1'b1, ERROR, 32'h4);
    set_burst(1, 1'b0, 12'h040);
    set_burst(2, 1'b0, STATUS);
    set_burst(3, 1'b0, ERROR);
    ahb_burst(4);
    if (burst_rdata[2][3] !== 1'b1 || burst_rdata[3] !== 32'h4) begin
      fail($sformatf("error response right after a clearing write: STATUS %h, ERROR %h", burst_rdata[2],
                     burst_rdata[3]));
    end
    clear_error_status(3'b100, 3'b000);

    // all three, cleared one at a time
    send_error_token(0);
    send_error_token(1);
    ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
    repeat (20) @(posedge hclk);
    expect_error_status(3'b111);
    clear_error_status(3'b001, 3'b110);
    clear_error_status(3'b100, 3'b010);
    clear_error_status(3'b010, 3'b000);

    // fabric reset, one flag at a time
    for (int flag = 0; flag < 3; flag++) begin
      if (flag < 2) begin
        send_error_token(flag);
      end else begin
        ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
      end
      repeat (20) @(posedge hclk);
      burst_reset(3'b001 << flag);
    end
  endtask

  // Each partition in turn returns its credits late, so that its own counter
  // alone must stop each stream. The stand-in fails a token sent to it with
  // every slot held.
  task automatic set_hold(int group, int cycles);
    case (group)
      0: begin
        dut.u_part_nw.act_hold = cycles;
        dut.u_part_nw.grad_hold = cycles;
      end
      1: begin
        dut.u_part_sw.act_hold = cycles;
        dut.u_part_sw.grad_hold = cycles;
      end
      2: begin
        dut.u_part_ne.act_hold = cycles;
        dut.u_part_ne.grad_hold = cycles;
      end
      default: begin
        dut.u_part_se.act_hold = cycles;
        dut.u_part_se.grad_hold = cycles;
      end
    endcase
  endtask

  task automatic test_credits();
    start(1);
    for (int group = 0; group < 4; group++) begin
      set_hold(group, 300);
      send_tokens(6, 1);
      wait_drained(group + 1);
      set_hold(group, 0);
    end
  endtask

  task automatic test_order();
    int         index = 0;
    int         carried_first = 0;
    int         carried_later = 0;
    logic       mode;
    logic [7:0] tag;
    logic [31:0] rdata;
    logic        resp;
    start(1);

    // CTRL and CMD back to back, then a one-token tile whose first beat is offered a
    // growing number of clk edges after the CMD data phase. Whichever token carries
    // the clear must also carry the mode written just before it.
    for (int offset = 0; offset < 12; offset++) begin
      mode = ~offset[0];
      ahb_write_pair(CTRL, 32'(mode), CMD, 32'd1);
      repeat (offset) @(posedge clk);
      send_tokens(1, 1);
      repeat (8) @(posedge clk);
      tag = tag_of(0, index);
      index++;
      if (tag[1]) begin
        carried_first++;
      end else begin
        repeat (40) @(posedge hclk);
        ahb_access(1'b0, STATUS, '0, 3'd2, rdata, resp);
        if (!rdata[1]) begin
          fail($sformatf("offset %0d: clear neither carried nor pending", offset));
        end
        send_tokens(1, 1);
        repeat (8) @(posedge clk);
        tag = tag_of(0, index);
        index++;
        carried_later++;
      end
      if (!tag[1] || tag[0] != mode) begin
        fail($sformatf("offset %0d: clear token tag %h, expected the clear with mode %0d", offset, tag, mode));
      end
      for (int g = 1; g < 4; g++) begin
        if (tag_of(g, index - 1) != tag) begin
          fail($sformatf("offset %0d: group %0d tag %h differs from group 0", offset, g, tag_of(g, index - 1)));
        end
      end
      repeat (40) @(posedge hclk);
    end
    $display("clear carried by the first token %0d times, by the next %0d times", carried_first, carried_later);
    if (carried_first == 0 || carried_later == 0) begin
      fail($sformatf("clear carried by the first token %0d times and by the next %0d times, expected both",
                     carried_first, carried_later));
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "stream": test_stream();
      "regs": test_regs();
      "reset": test_reset();
      "order": test_order();
      "credits": test_credits();
      "errors": test_errors();
      "all": begin
        test_stream();
        test_regs();
        test_reset();
        test_order();
        test_credits();
        test_errors();
      end
      default: fail({"unknown test ", test_name});
    endcase
    // A failure also ends the run with an error, so that make sees it.
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("top unit bench failed");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $error("top unit bench failed");
    $finish;
  end

endmodule
