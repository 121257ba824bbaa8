diff --git a/rtl/top/dwu_ahb_regs.sv b/rtl/top/dwu_ahb_regs.sv
index 2be22b7..7a00d23 100644
--- a/rtl/top/dwu_ahb_regs.sv
+++ b/rtl/top/dwu_ahb_regs.sv
@@ -111,7 +111,7 @@ module dwu_ahb_regs (
     if (phase_live & ~phase_write & ~phase_error) begin
       case (phase_index)
         CTRL:    ahb_hrdata = {31'd0, mode};
-        STATUS:  ahb_hrdata = {29'd0, busy, clear_pending, core_ready};
+        STATUS:  ahb_hrdata = {28'd0, |error_flags, busy, clear_pending, core_ready};
         TILES:   ahb_hrdata = {16'd0, tiles};
         TOKENS:  ahb_hrdata = tokens;
         ERROR:   ahb_hrdata = {29'd0, error_flags};
diff --git a/tb/dwu_tb.sv b/tb/dwu_tb.sv
index 8a0e170..7177d32 100644
--- a/tb/dwu_tb.sv
+++ b/tb/dwu_tb.sv
@@ -104,6 +104,14 @@ module dwu_tb;
   bit hold_check_on = 1'b1;
   bit window_check_on = 1'b0;
   bit ready_hold = 1'b0;
+  bit act_pace = 1'b0;                                  // one beat at a time, each with a misplaced act_last
+  bit pace_open = 1'b0;
+  bit misplaced_before_reset = 1'b0;                    // misplaced act_last just ahead of the first fabric reset
+  int nan_arrival = -1;                                 // hclk edges after the first edge after the last beat
+  bit nan_sweep_busy = 1'b0;
+  bit nan_cleared = 1'b0;
+  int nan_set_won = 0;
+  int nan_clears_seen = 0;
 
   // RANDOM NUMBERS
   // Our own xorshift keeps the timing of a seed the same in every simulator.
@@ -221,6 +229,7 @@ module dwu_tb;
   logic [31:0] op_rdata [MAX_OPS];
   bit op_error [MAX_OPS];
   bit op_bad_response [MAX_OPS];
+  realtime op_done [MAX_OPS];
 
   function automatic void set_op(int index, bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                  bit other = 1'b0, logic [1:0] trans = 2'b10);
@@ -301,6 +310,7 @@ module dwu_tb;
           op_bad_response[data_index] = 1'b1;
       end
       op_rdata[data_index] = ahb_hrdata;
+      op_done[data_index] = $realtime;
       op_error[data_index] = error_cycles > 0;
       if (error_cycles == 1)
         op_bad_response[data_index] = 1'b1;
@@ -349,21 +359,159 @@ module dwu_tb;
                      op_write[index], op_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
   endfunction
 
+  // ERROR BIT OF STATUS
+  // ERROR, STATUS and ERROR back to back with no flag on its way, so both
+  // ERROR reads give the flags and STATUS[3] must agree with them.
+  task automatic expect_error_status(logic [2:0] flags);
+    ahb_take();
+    set_op(0, 1'b0, ERROR, '0);
+    set_op(1, 1'b0, STATUS, '0);
+    set_op(2, 1'b0, ERROR, '0);
+    ahb_run(3);
+    for (int i = 0; i < 3; i++)
+      check_response(i, 1'b0);
+    if (op_rdata[0] !== {29'd0, flags} || op_rdata[2] !== {29'd0, flags})
+      fail($sformatf("ERROR reads 0x%08h and 0x%08h around a STATUS read, expected 0x%08h", op_rdata[0], op_rdata[2],
+                     flags));
+    if (op_rdata[1][3] !== (flags != 0))
+      fail($sformatf("STATUS reads 0x%08h between ERROR reads of 0x%08h, expected error %b", op_rdata[1], op_rdata[0],
+                     flags != 0));
+    ahb_give();
+  endtask
+
+  // A write-1-to-clear of ERROR, then STATUS in the next transfer and ERROR
+  // in the one after.
+  task automatic clear_error_status(logic [2:0] clear, logic [2:0] flags);
+    ahb_take();
+    set_op(0, 1'b1, ERROR, {29'd0, clear});
+    set_op(1, 1'b0, STATUS, '0);
+    set_op(2, 1'b0, ERROR, '0);
+    ahb_run(3);
+    for (int i = 0; i < 3; i++)
+      check_response(i, 1'b0);
+    if (op_rdata[1][3] !== (flags != 0))
+      fail($sformatf("STATUS read right after writing 0x%0h to ERROR gave 0x%08h, expected error %b", clear,
+                     op_rdata[1], flags != 0));
+    if (op_rdata[2] !== {29'd0, flags})
+      fail($sformatf("ERROR reads 0x%08h after writing 0x%0h to it, expected 0x%08h", op_rdata[2], clear, flags));
+    ahb_give();
+  endtask
+
+  // STATUS AND ERROR IN A BURST
+  // Checks every read of the last burst. Flags only rise between two reads,
+  // so an ERROR read just before a STATUS read with a flag set needs
+  // STATUS[3] at 1, and one just after with no flag set needs it at 0. The
+  // ERROR reads may show only the flags of the test.
+  function automatic bit burst_read(int index, logic [11:0] addr);
+    return index >= 0 && index < MAX_OPS && !op_write[index] && op_addr[index] == addr;
+  endfunction
+
+  function automatic void check_burst_status(int count, logic [2:0] flags, string what);
+    for (int i = 0; i < count; i++) begin
+      check_response(i, 1'b0);
+      if (burst_read(i, ERROR) && (op_rdata[i] & ~{29'd0, flags}) != 0)
+        fail($sformatf("%s: ERROR read %0d gave 0x%08h, expected bits 0x%0h at most", what, i, op_rdata[i], flags));
+      if (!burst_read(i, STATUS))
+        continue;
+      if (burst_read(i - 1, ERROR) && op_rdata[i - 1] != 0 && op_rdata[i][3] !== 1'b1)
+        fail($sformatf("%s: STATUS read %0d gave 0x%08h after ERROR read 0x%08h", what, i, op_rdata[i],
+                       op_rdata[i - 1]));
+      if (i + 1 < count && burst_read(i + 1, ERROR) && op_rdata[i + 1] == 0 && op_rdata[i][3] !== 1'b0)
+        fail($sformatf("%s: STATUS read %0d gave 0x%08h before ERROR read 0x%08h", what, i, op_rdata[i],
+                       op_rdata[i + 1]));
+    end
+  endfunction
+
+  // FABRIC RESET IN A BURST
+  // STATUS is read in every cycle while hresetn falls and rises again. A read
+  // whose address phase is taken while the synchronized reset is asserted is
+  // held until the reset ends, so it is the first transfer after the reset.
+  // The flags must have been set by the caller, with nothing on its way.
+  task automatic burst_reset(logic [2:0] flags);
+    realtime fall_time;
+    realtime rise_time;
+    int first_after;
+
+    $display("%0t: fabric reset in a burst of STATUS reads, ERROR 0x%0h", $realtime, flags);
+    expect_error_status(flags);
+    ahb_take();
+    for (int i = 0; i < MAX_OPS; i++)
+      set_op(i, 1'b0, STATUS, '0);
+    fork
+      ahb_run(MAX_OPS);
+      begin
+        repeat (3)
+          @(posedge hclk);
+        #(hclk_period * 0.3);
+        hresetn = 1'b0;
+        fall_time = $realtime;
+        repeat (6)
+          @(posedge hclk);
+        #(hclk_period * 0.3);
+        hresetn = 1'b1;
+        rise_time = $realtime;
+      end
+    join
+
+    first_after = -1;
+    for (int i = 0; i < MAX_OPS; i++) begin
+      check_response(i, 1'b0);
+      if (op_done[i] < fall_time && op_rdata[i][3] !== 1'b1)
+        fail($sformatf("STATUS read %0d, before the fabric reset, gave 0x%08h with ERROR 0x%0h", i, op_rdata[i],
+                       flags));
+      if (op_done[i] > rise_time && first_after < 0)
+        first_after = i;
+    end
+    if (first_after < 0) begin
+      fail("no STATUS read of the burst was held through the fabric reset");
+    end else begin
+      // core_ready and busy come through the crossing and are not checked here
+      if ((op_rdata[first_after] & 32'hFFFF_FFFA) !== 32'h0)
+        fail($sformatf("first STATUS read after the fabric reset (read %0d of the burst) gave 0x%08h", first_after,
+                       op_rdata[first_after]));
+      for (int i = first_after + 1; i < MAX_OPS; i++)
+        if (op_rdata[i][3] !== 1'b0)
+          fail($sformatf("STATUS read %0d after the fabric reset gave 0x%08h", i, op_rdata[i]));
+    end
+    ahb_give();
+    expect_error_status(3'b000);
+  endtask
+
   // ACTIVATION STREAM
   task automatic token_events(int token);
     logic [7:0] control = control_of(token);
     int tiles_before = 0;
+    int later_checks = 0;
+    logic [31:0] data;
 
     if (!control[MODE_WRITE] && !control[CLEAR] && !control[NAN_CHECK])
       return;
     if (control[NAN_CHECK]) begin
       for (int i = 0; i < token; i++)
         tiles_before += int'(control_of(i)[LAST]);
-      wait (tiles_done == tiles_before);
+      wait (tiles_done == tiles_before && !nan_sweep_busy);
       repeat (40)
         @(posedge hclk);
-      ahb_expect(ERROR, 32'h2, 32'h2);
-      ahb_write(ERROR, 32'h2);
+      ahb_expect(ERROR, nan_cleared ? 32'h0 : 32'h2, 32'h2);
+
+      // Every check but the last sets ERROR[2] as well, so that the error bit
+      // outlasts the first clear, and starts the sweep on the flag of the
+      // token about to be sent. The last one ends the flag by a fabric reset.
+      for (int i = token + 1; i < token_count; i++)
+        later_checks += int'(control_of(i)[NAN_CHECK]);
+      if (later_checks > 0) begin
+        ahb_read(12'h01C, data, 1'b1);
+        expect_error_status({1'b1, !nan_cleared, 1'b0});
+        clear_error_status(3'b010, 3'b100);
+        clear_error_status(3'b100, 3'b000);
+        nan_sweep_busy = 1'b1;
+        fork
+          nan_sweep(later_checks == 1);
+        join_none
+      end else begin
+        burst_reset(3'b010);
+        nan_sweep_result();
+      end
       ahb_expect(ERROR, 32'h0, 32'h2);
     end
     if (control[MODE_WRITE] && !control[FABRIC_RESET])
@@ -371,7 +519,7 @@ module dwu_tb;
     if (control[CLEAR]) begin
       ahb_write(CMD, 32'h1);
       if (test_name == "ahb")
-        ahb_expect(STATUS, 32'h3, 32'h3);
+        ahb_expect(STATUS, 32'h3, 32'hB);
       if (test_name == "clear_mode")
         ahb_write(CMD, 32'h1);
     end
@@ -401,6 +549,8 @@ module dwu_tb;
             token_start[index / 16] = cycle;
           tokens_sent++;
         end
+        if (act_pace && index % 16 != 15)
+          pace_open = 1'b0;
         index++;
         events_done = 1'b0;
         hook_done = 1'b0;
@@ -447,11 +597,15 @@ module dwu_tb;
         index = 0;
         continue;
       end
+      if (act_pace && index % 16 != 15 && !pace_open)
+        continue;
       if (random_below(DRAW_ACT, 100) < act_gap_percent)
         continue;
       act_valid = 1'b1;
       act_data = act_mem[index % (case_tokens * 16)];
-      act_last = index % 16 == 15 ? control[LAST] : (index % 16 == 5 && control[EARLY_LAST]);
+      act_last = index % 16 == 15 ? control[LAST] :
+                 (index % 16 == 5 && control[EARLY_LAST]) || act_pace ||
+                 (index % 16 == 7 && control[FABRIC_RESET] && !control[MODE_WRITE] && misplaced_before_reset);
     end
   end
 
@@ -639,13 +793,13 @@ module dwu_tb;
     // registers live on through a core reset
     repeat (24)
       @(posedge hclk);
-    ahb_expect(STATUS, 32'h0, 32'h1);
+    ahb_expect(STATUS, 32'h8, 32'h9);
     ahb_expect(CTRL, 32'h1);
     ahb_expect(ERROR, 32'h4);
     ahb_write(ERROR, 32'h4);
     ahb_expect(ERROR, 32'h0);
     ahb_write(CMD, 32'h1);
-    ahb_expect(STATUS, 32'h2, 32'h3);
+    ahb_expect(STATUS, 32'h2, 32'hB);
 
     wait_clk(30);
     #(clk_period * 0.4 - drive_delay);
@@ -689,10 +843,17 @@ module dwu_tb;
     bit response_error;
 
     $display("%0t: fabric reset with traffic in flight", $realtime);
+    if (!write_after && misplaced_before_reset) begin
+      // beat 7 carried a misplaced act_last
+      ahb_read(12'h01C, data, 1'b1);
+      repeat (16)
+        @(posedge hclk);
+      burst_reset(3'b101);
+    end
     ahb_read(12'h01C, data, 1'b1);
     ahb_expect(ERROR, 32'h4);
     ahb_write(CMD, 32'h1);
-    ahb_expect(STATUS, 32'h3, 32'h3);
+    ahb_expect(STATUS, 32'hB, 32'hB);
     ahb_take();
     @(posedge hclk);
     #(hclk_period * 0.3);
@@ -745,7 +906,7 @@ module dwu_tb;
 
     ahb_expect(CTRL, write_after ? 32'(value) : 32'h0);
     ahb_expect(ERROR, 32'h0);
-    ahb_expect(STATUS, 32'h1, 32'h3);
+    ahb_expect(STATUS, 32'h1, 32'hB);
     wait_clk(20);
   endtask
 
@@ -802,6 +963,208 @@ module dwu_tb;
     join
   endtask
 
+  // NAN SWEEP
+  // Each NaN-checked token of the special case raises ERROR[1] once, at about
+  // the same time after its last beat. Too few such tokens exist for a sweep
+  // of fixed offsets, so the first flag is watched to learn that time, and
+  // each later token gets its clearing write aimed at the cycle in which the
+  // flag before it arrived. The last one before the final check has its write
+  // well ahead, since that check needs the flag.
+  localparam int NAN_WRITE = 4;
+
+  function automatic int edge_after(realtime origin, realtime moment);
+    return int'((moment - origin) / hclk_period);
+  endfunction
+
+  task automatic nan_sweep(bit leave_set);
+    realtime origin;
+    int set_edge;
+    int aim;
+    bit left_set;
+    logic [31:0] data;
+    realtime write_done;
+
+    set_edge = -1;
+    left_set = 1'b1;
+    @(posedge clk iff (act_valid && act_ready && act_last));
+    @(posedge hclk);
+    origin = $realtime;
+
+    if (nan_arrival < 0) begin
+      for (int burst = 0; burst < 200 && set_edge < 0; burst++) begin
+        ahb_take();
+        for (int i = 0; i < MAX_OPS; i++)
+          set_op(i, 1'b0, i == MAX_OPS - 2 ? STATUS : ERROR, '0);
+        ahb_run(MAX_OPS);
+        check_burst_status(MAX_OPS, 3'b010, "ERROR[1] watch");
+        for (int i = 0; i < MAX_OPS && set_edge < 0; i++)
+          if (burst_read(i, ERROR) && op_rdata[i][1])
+            set_edge = edge_after(origin, op_done[i]) - 1;
+        ahb_give();
+      end
+      if (set_edge < 0) begin
+        fail("NaN token left ERROR[1] clear");
+      end else begin
+        clear_error_status(3'b010, 3'b000);
+        nan_clears_seen++;
+        left_set = 1'b0;
+      end
+    end else begin
+      if (leave_set)
+        aim = nan_arrival - 5;
+      else if (nan_set_won > 0 && nan_clears_seen == 0)
+        aim = nan_arrival + 3;
+      else
+        aim = nan_arrival;
+      // the write's data phase ends seven edges after the call
+      repeat (aim - 7)
+        @(posedge hclk);
+      ahb_take();
+      for (int i = 0; i < MAX_OPS; i++)
+        set_op(i, 1'b0, i == NAN_WRITE + 2 ? STATUS : ERROR, '0);
+      set_op(NAN_WRITE, 1'b1, ERROR, 32'h2);
+      ahb_run(MAX_OPS);
+      check_burst_status(MAX_OPS, 3'b010, $sformatf("ERROR[1] clearing write %0d cycles after the last beat", aim));
+      for (int i = 0; i < NAN_WRITE && set_edge < 0; i++)
+        if (op_rdata[i][1])
+          set_edge = edge_after(origin, op_done[i]) - 1;
+      if (set_edge >= 0) begin
+        left_set = 1'b0;
+        if (!op_rdata[NAN_WRITE + 1][1])
+          nan_clears_seen++;
+      end else if (op_rdata[NAN_WRITE + 1][1]) begin
+        set_edge = edge_after(origin, op_done[NAN_WRITE]);
+        nan_set_won++;
+      end else if (op_rdata[NAN_WRITE + 2][3] || op_rdata[NAN_WRITE + 3][1]) begin
+        set_edge = edge_after(origin, op_done[op_rdata[NAN_WRITE + 2][3] ? NAN_WRITE + 1 : NAN_WRITE + 2]);
+      end
+      write_done = op_done[NAN_WRITE];
+      ahb_give();
+      // no read of the burst placed the flag
+      if (left_set && set_edge < 0) begin
+        repeat (24)
+          @(posedge hclk);
+        ahb_read(ERROR, data);
+        // a flag set in the cycle before the write is cleared unseen
+        if (data[1])
+          set_edge = aim + 4;
+        else
+          set_edge = aim - 1;
+        left_set = data[1];
+      end
+      $display("%0t: ERROR[1] clearing write at hclk edge %0d after the last beat, flag set at edge %0d", $realtime,
+               edge_after(origin, write_done), set_edge);
+      if (leave_set && !left_set)
+        fail($sformatf("ERROR[1] cleared by a write aimed five cycles ahead of it (edge %0d, flag at %0d)", aim,
+                       set_edge));
+    end
+
+    repeat (24)
+      @(posedge hclk);
+    expect_error_status({1'b0, left_set, 1'b0});
+    nan_cleared = !left_set;
+    nan_arrival = set_edge;
+    nan_sweep_busy = 1'b0;
+  endtask
+
+  task automatic nan_sweep_result();
+    $display("%0t: ERROR[1] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times", $realtime,
+             nan_set_won, nan_clears_seen);
+    if (nan_set_won == 0 || nan_clears_seen == 0)
+      fail($sformatf("ERROR[1] sweep met the flag in the clearing cycle %0d times and cleared it %0d times",
+                     nan_set_won, nan_clears_seen));
+  endtask
+
+  // MISPLACED LAST SWEEP
+  // Every paced beat carries a misplaced act_last, let go one hclk cycle
+  // later for each offset into a burst of ERROR reads with a write clearing
+  // ERROR[0] in its fifth cycle. An ERROR read right after that write shows
+  // bit 0 only if the flag was set in the clearing cycle. Three passes start
+  // a third of a cycle apart, so that no beat near a clock edge skips that
+  // cycle in all of them, and a fourth reads STATUS right after the write.
+  localparam int SWEEP_OFFSETS = 6;
+  localparam int SWEEP_WRITE = 4;
+
+  task automatic paced_beat();
+    pace_open = 1'b1;
+    wait (!pace_open);
+  endtask
+
+  task automatic misplaced_last_sweep();
+    logic [31:0] data;
+    int set_won;
+    int cleared;
+    int status_read;
+    logic [31:0] error_after;
+
+    set_won = 0;
+    cleared = 0;
+
+    // the first beat waits for the clear written ahead of its token
+    paced_beat();
+    repeat (20)
+      @(posedge hclk);
+    expect_error_status(3'b001);
+    clear_error_status(3'b001, 3'b000);
+
+    for (int pass = 0; pass < 4; pass++) begin
+      status_read = pass < 3 ? SWEEP_WRITE + 2 : SWEEP_WRITE + 1;
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        ahb_take();
+        for (int i = 0; i < MAX_OPS; i++)
+          set_op(i, 1'b0, i == status_read ? STATUS : ERROR, '0);
+        set_op(SWEEP_WRITE, 1'b1, ERROR, 32'h1);
+        fork
+          ahb_run(MAX_OPS);
+          begin
+            repeat (offset)
+              @(posedge hclk);
+            #(hclk_period * (pass % 3) / 3.0);
+            paced_beat();
+          end
+        join
+        check_burst_status(MAX_OPS, 3'b001, $sformatf("ERROR[0] sweep offset %0d", offset));
+        error_after = op_rdata[pass < 3 ? SWEEP_WRITE + 1 : SWEEP_WRITE + 2];
+        if (pass < 3 && error_after[0])
+          set_won++;
+        else if (op_rdata[SWEEP_WRITE - 1][0] && !error_after[0])
+          cleared++;
+        ahb_give();
+
+        repeat (20)
+          @(posedge hclk);
+        ahb_read(ERROR, data);
+        if (data[0]) begin
+          expect_error_status(3'b001);
+          clear_error_status(3'b001, 3'b000);
+        end else begin
+          expect_error_status(3'b000);
+        end
+      end
+    end
+    $display("%0t: ERROR[0] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times", $realtime,
+             set_won, cleared);
+    if (set_won == 0 || cleared == 0)
+      fail($sformatf("ERROR[0] sweep met the flag in the clearing cycle %0d times and cleared it %0d times", set_won,
+                     cleared));
+
+    // with ERROR[2] also set, clearing one of the two leaves the error bit
+    ahb_read(12'h01C, data, 1'b1);
+    paced_beat();
+    repeat (20)
+      @(posedge hclk);
+    expect_error_status(3'b101);
+    clear_error_status(3'b001, 3'b100);
+    clear_error_status(3'b100, 3'b000);
+    ahb_read(12'h01C, data, 1'b1);
+    paced_beat();
+    repeat (20)
+      @(posedge hclk);
+    // ERROR[0] stays set for the closing check
+    clear_error_status(3'b100, 3'b001);
+    act_pace = 1'b0;
+  endtask
+
   // REGISTER TESTS
   task automatic register_test();
     logic [31:0] data;
@@ -861,10 +1224,14 @@ module dwu_tb;
     // bus errors
     ahb_read(12'h01C, data, 1'b1);
     ahb_expect(ERROR, 32'h4);
+    expect_error_status(3'b100);
     ahb_write(ERROR, 32'h0);
     ahb_expect(ERROR, 32'h4);
+    expect_error_status(3'b100);
     ahb_write(ERROR, 32'h4);
     ahb_expect(ERROR, 32'h0);
+    ahb_read(12'h01C, data, 1'b1);
+    clear_error_status(3'b100, 3'b000);
     ahb_write(12'h020, 32'h1, 1'b1);
     ahb_read(12'hFFC, data, 1'b1);
     ahb_write(12'h002, 32'h1, 1'b1);
@@ -874,10 +1241,45 @@ module dwu_tb;
     ahb_read(ID, data, 1'b1, 3'd1);
     ahb_write(CMD, 32'h1, 1'b1, 3'd0);
     ahb_expect(CTRL, 32'h0);
-    ahb_expect(STATUS, 32'h1);
+    ahb_expect(STATUS, 32'h9);
     ahb_expect(ERROR, 32'h4);
     ahb_write(ERROR, 32'hFFFF_FFFF);
     ahb_expect(ERROR, 32'h0);
+    ahb_expect(STATUS, 32'h1);
+
+    // clearing write next to an error response
+    // ERROR[2] is set in the first cycle of an error response, and no write
+    // data phase of this slave can share that cycle, so the clearing write
+    // comes directly after the response, then directly before one.
+    ahb_take();
+    set_op(0, 1'b0, 12'h040, '0);
+    set_op(1, 1'b1, ERROR, 32'h4);
+    set_op(2, 1'b0, STATUS, '0);
+    set_op(3, 1'b0, ERROR, '0);
+    ahb_run(4);
+    check_response(0, 1'b1);
+    for (int i = 1; i < 4; i++)
+      check_response(i, 1'b0);
+    if (op_rdata[2][3] !== 1'b0 || op_rdata[3] !== 32'h0)
+      fail($sformatf("clearing write right after an error response: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
+                     op_rdata[3]));
+    ahb_give();
+    ahb_read(12'h01C, data, 1'b1);
+    ahb_take();
+    set_op(0, 1'b1, ERROR, 32'h4);
+    set_op(1, 1'b0, 12'h040, '0);
+    set_op(2, 1'b0, STATUS, '0);
+    set_op(3, 1'b0, ERROR, '0);
+    ahb_run(4);
+    check_response(1, 1'b1);
+    check_response(0, 1'b0);
+    check_response(2, 1'b0);
+    check_response(3, 1'b0);
+    if (op_rdata[2][3] !== 1'b1 || op_rdata[3] !== 32'h4)
+      fail($sformatf("error response right after a clearing write: STATUS 0x%08h, ERROR 0x%08h", op_rdata[2],
+                     op_rdata[3]));
+    ahb_give();
+    clear_error_status(3'b100, 3'b000);
 
     // an error response followed at once by a good transfer
     ahb_take();
@@ -995,6 +1397,7 @@ module dwu_tb;
     // bypass, which is otherwise never exercised, and uses the registers
     // before test_mode falls. Its first write is offered as hresetn rises.
     test_mode = test_name == "ahb";
+    misplaced_before_reset = test_name == "fabric_reset";
     run_clocks();
     repeat (8)
       @(posedge hclk);
@@ -1052,7 +1455,10 @@ module dwu_tb;
       wait_clk(100);
       ahb_expect(STATUS, 32'h5, 32'h5);
     end
+    act_pace = test_name == "ahb";
     act_go = 1'b1;
+    if (test_name == "ahb")
+      misplaced_last_sweep();
     if (test_name == "ahb" || test_name == "random") begin
       wait (tokens_sent > 0);
       ahb_expect(STATUS, 32'h5, 32'h5);
@@ -1071,7 +1477,7 @@ module dwu_tb;
     for (int group = 0; group < 4; group++)
       if (group_beats[group] != tile_count * GROUP_BEATS)
         fail($sformatf("group %0d gave %0d drain beats, expected %0d", group, group_beats[group], tile_count * GROUP_BEATS));
-    ahb_expect(STATUS, 32'h1);
+    ahb_expect(STATUS, {28'h0, nan_expected | early_last_seen, 3'b001});
     ahb_expect(TILES, 32'(tile_count));
     ahb_expect(TOKENS, 32'(token_count));
     ahb_expect(ERROR, {29'h0, 1'b0, nan_expected, early_last_seen});
diff --git a/tests/unit/top_tb.sv b/tests/unit/top_tb.sv
index d7a84e2..8232324 100644
--- a/tests/unit/top_tb.sv
+++ b/tests/unit/top_tb.sv
@@ -296,6 +296,112 @@ module top_tb;
     end while (!ready);
   endtask
 
+  // BURSTS
+  // Transfers 0 to count-1 back to back, each address phase overlapping the
+  // data phase before it.
+  localparam int BURST_MAX = 8;
+  logic        burst_write [BURST_MAX];
+  logic [11:0] burst_address [BURST_MAX];
+  logic [31:0] burst_wdata [BURST_MAX];
+  logic [31:0] burst_rdata [BURST_MAX];
+  logic        burst_resp [BURST_MAX];
+  realtime     burst_end [BURST_MAX];
+
+  function automatic void set_burst(int index, logic write, logic [11:0] address, logic [31:0] wdata = '0);
+    burst_write[index] = write;
+    burst_address[index] = address;
+    burst_wdata[index] = wdata;
+  endfunction
+
+  task automatic ahb_burst(int count);
+    bit ready;
+    @(posedge hclk);
+    #0.1;
+    ahb_hsel <= 1'b1;
+    ahb_htrans <= 2'b10;
+    ahb_hwrite <= burst_write[0];
+    ahb_haddr <= burst_address[0];
+    ahb_hsize <= 3'd2;
+    do bus_edge(ready); while (!ready);
+    for (int i = 0; i < count; i++) begin
+      #0.1;
+      if (i + 1 < count) begin
+        ahb_hwrite <= burst_write[i + 1];
+        ahb_haddr <= burst_address[i + 1];
+      end else begin
+        ahb_hsel <= 1'b0;
+        ahb_htrans <= 2'b00;
+      end
+      ahb_hwdata <= burst_wdata[i];
+      burst_resp[i] = 1'b0;
+      do begin
+        @(negedge hclk);
+        ready = ahb_hready;
+        burst_resp[i] |= ahb_hresp;
+        burst_rdata[i] = ahb_hrdata;
+        @(posedge hclk);
+      end while (!ready);
+      burst_end[i] = $realtime;
+      if (burst_resp[i] != (burst_address[i][11:2] > 10'd6 || burst_address[i][1:0] != 2'b00)) begin
+        fail($sformatf("transfer %0d of a burst, to %h, got response %b", i, burst_address[i], burst_resp[i]));
+      end
+    end
+  endtask
+
+  function automatic bit burst_read(int index, logic [11:0] address);
+    return index >= 0 && index < BURST_MAX && !burst_write[index] && burst_address[index] == address;
+  endfunction
+
+  // Flags only rise between two reads, so an ERROR read just before a STATUS
+  // read with a flag set needs STATUS[3] at 1, and one just after with no
+  // flag set needs it at 0.
+  function automatic void check_burst_status(int count, logic [2:0] flags, string what);
+    for (int i = 0; i < count; i++) begin
+      if (burst_read(i, ERROR) && (burst_rdata[i] & ~{29'd0, flags}) != 0) begin
+        fail($sformatf("%s: ERROR read %0d gave %h, expected bits %h at most", what, i, burst_rdata[i], flags));
+      end
+      if (!burst_read(i, STATUS)) begin
+        continue;
+      end
+      if (burst_read(i - 1, ERROR) && burst_rdata[i - 1] != 0 && burst_rdata[i][3] !== 1'b1) begin
+        fail($sformatf("%s: STATUS read %0d gave %h after ERROR read %h", what, i, burst_rdata[i], burst_rdata[i - 1]));
+      end
+      if (i + 1 < count && burst_read(i + 1, ERROR) && burst_rdata[i + 1] == 0 && burst_rdata[i][3] !== 1'b0) begin
+        fail($sformatf("%s: STATUS read %0d gave %h before ERROR read %h", what, i, burst_rdata[i],
+                       burst_rdata[i + 1]));
+      end
+    end
+  endfunction
+
+  // ERROR, STATUS and ERROR back to back with no flag on its way.
+  task automatic expect_error_status(logic [2:0] flags);
+    set_burst(0, 1'b0, ERROR);
+    set_burst(1, 1'b0, STATUS);
+    set_burst(2, 1'b0, ERROR);
+    ahb_burst(3);
+    if (burst_rdata[0] !== {29'd0, flags} || burst_rdata[2] !== {29'd0, flags}) begin
+      fail($sformatf("ERROR reads %h and %h around a STATUS read, expected %h", burst_rdata[0], burst_rdata[2], flags));
+    end
+    if (burst_rdata[1][3] !== (flags != 0)) begin
+      fail($sformatf("STATUS reads %h with ERROR %h", burst_rdata[1], flags));
+    end
+  endtask
+
+  // A write-1-to-clear of ERROR, then STATUS in the next transfer.
+  task automatic clear_error_status(logic [2:0] clear, logic [2:0] flags);
+    set_burst(0, 1'b1, ERROR, {29'd0, clear});
+    set_burst(1, 1'b0, STATUS);
+    set_burst(2, 1'b0, ERROR);
+    ahb_burst(3);
+    if (burst_rdata[1][3] !== (flags != 0)) begin
+      fail($sformatf("STATUS read right after writing %h to ERROR gave %h, expected error %b", clear, burst_rdata[1],
+                     flags != 0));
+    end
+    if (burst_rdata[2] !== {29'd0, flags}) begin
+      fail($sformatf("ERROR reads %h after writing %h to it, expected %h", burst_rdata[2], clear, flags));
+    end
+  endtask
+
   task automatic wait_drained(int tiles);
     int waited = 0;
     while (tile_beats[tiles - 1] < 1024 && waited < 20000) begin
@@ -361,7 +467,7 @@ module top_tb;
     logic        resp;
     start(1);
     ahb_expect(ID, 32'hFFFF_FFFF, 32'h4457_5501);
-    ahb_expect(STATUS, 32'h7, 32'h1);
+    ahb_expect(STATUS, 32'hF, 32'h1);
 
     // A write reaches the token whose first beat is taken at the fourth clk edge after
     // its data phase. Mode takes effect at a first token, and a clear rides on exactly
@@ -402,8 +508,10 @@ module top_tb;
     end
     repeat (20) @(posedge hclk);
     ahb_expect(ERROR, 32'h7, 32'h7);
+    ahb_expect(STATUS, 32'h8, 32'h8);
     ahb_write(ERROR, 32'h5);
     ahb_expect(ERROR, 32'h7, 32'h2);
+    ahb_expect(STATUS, 32'h8, 32'h8);
     ahb_write(TOKENS, 32'd99);
     ahb_expect(TOKENS, 32'hFFFF_FFFF, 32'd5);
   endtask
@@ -438,7 +546,7 @@ module top_tb;
     end
     ahb_write(CMD, 32'd1);
     repeat (20) @(posedge hclk);
-    ahb_expect(STATUS, 32'h3, 32'h2);
+    ahb_expect(STATUS, 32'hB, 32'h2);
     @(posedge clk);
     #0.3;
     rst_n <= 1'b1;
@@ -564,6 +672,185 @@ module top_tb;
     ahb_expect(TILES, 32'hFFFF, 32'd1);
   endtask
 
+  // ERROR BIT OF STATUS
+  // One core event a token: a misplaced act_last on beat 0 for ERROR[0], a NaN
+  // gradient beat for ERROR[1].
+  localparam int SWEEP_OFFSETS = 16;
+  localparam int SWEEP_LEAD = 6;
+  localparam int SWEEP_WRITE = 4;
+
+  task automatic send_error_token(int flag);
+    fork
+      send_act_token(1'b0, flag == 0 ? 0 : -1);
+      send_grad_token(flag == 1);
+    join
+  endtask
+
+  // A burst reads ERROR in every cycle, with a write clearing the flag in its
+  // fifth cycle. The event starts up to six hclk cycles ahead of the burst,
+  // and one cycle later for each offset.
+  // The ERROR read right after the write shows the flag only if it was set in
+  // the clearing cycle. The first four passes start a quarter cycle apart, so
+  // that an event near a clock edge cannot skip the clearing cycle in all of
+  // them, and the fifth reads STATUS right after the write.
+  task automatic sweep_flag(int flag);
+    logic [2:0]  mask;
+    int          set_won;
+    int          cleared;
+    int          status_read;
+    logic [31:0] after;
+    logic [31:0] rdata;
+    logic        resp;
+    mask = 3'b001 << flag;
+    set_won = 0;
+    cleared = 0;
+    for (int pass = 0; pass < 5; pass++) begin
+      status_read = pass < 4 ? SWEEP_WRITE + 2 : SWEEP_WRITE + 1;
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        for (int i = 0; i < BURST_MAX; i++) begin
+          set_burst(i, 1'b0, i == status_read ? STATUS : ERROR);
+        end
+        set_burst(SWEEP_WRITE, 1'b1, ERROR, {29'd0, mask});
+        fork
+          begin
+            repeat (SWEEP_LEAD) @(posedge hclk);
+            ahb_burst(BURST_MAX);
+          end
+          begin
+            repeat (offset) @(posedge hclk);
+            #(0.5 * (pass % 4));
+            send_error_token(flag);
+          end
+        join
+        check_burst_status(BURST_MAX, mask, $sformatf("ERROR[%0d] sweep offset %0d", flag, offset));
+        after = burst_rdata[pass < 4 ? SWEEP_WRITE + 1 : SWEEP_WRITE + 2];
+        if (pass < 4 && (after & mask) != 0) begin
+          set_won++;
+        end else if ((burst_rdata[SWEEP_WRITE - 1] & mask) != 0 && (after & mask) == 0) begin
+          cleared++;
+        end
+        repeat (20) @(posedge hclk);
+        ahb_access(1'b0, ERROR, '0, 3'd2, rdata, resp);
+        if ((rdata & mask) != 0) begin
+          expect_error_status(mask);
+          clear_error_status(mask, 3'b000);
+        end else begin
+          expect_error_status(3'b000);
+        end
+      end
+    end
+    $display("ERROR[%0d] sweep: set in the clearing cycle %0d times, cleared after it was set %0d times",
+             flag, set_won, cleared);
+    if (set_won == 0 || cleared == 0) begin
+      fail($sformatf("ERROR[%0d] sweep met the flag in the clearing cycle %0d times and cleared it %0d times",
+                     flag, set_won, cleared));
+    end
+  endtask
+
+  // STATUS is read in every cycle while hresetn falls and rises again. The
+  // read whose address phase falls in the reset is held, so it is the first
+  // transfer after the reset.
+  task automatic burst_reset(logic [2:0] flags);
+    realtime fall_time;
+    realtime rise_time;
+    int      first_after;
+    expect_error_status(flags);
+    for (int i = 0; i < BURST_MAX; i++) begin
+      set_burst(i, 1'b0, STATUS);
+    end
+    fork
+      ahb_burst(BURST_MAX);
+      begin
+        repeat (3) @(posedge hclk);
+        #0.6;
+        hresetn <= 1'b0;
+        fall_time = $realtime;
+        repeat (6) @(posedge hclk);
+        #0.6;
+        hresetn <= 1'b1;
+        rise_time = $realtime;
+      end
+    join
+    first_after = -1;
+    for (int i = 0; i < BURST_MAX; i++) begin
+      if (burst_end[i] < fall_time && burst_rdata[i][3] !== 1'b1) begin
+        fail($sformatf("STATUS read %0d, before the fabric reset, gave %h with ERROR %h", i, burst_rdata[i], flags));
+      end
+      if (burst_end[i] > rise_time && first_after < 0) begin
+        first_after = i;
+      end
+    end
+    if (first_after < 0) begin
+      fail("no STATUS read of the burst was held through the fabric reset");
+    end else begin
+      // core_ready and busy come through the crossing and are not checked here
+      if ((burst_rdata[first_after] & 32'hFFFF_FFFA) != 0) begin
+        fail($sformatf("first STATUS read after the fabric reset gave %h", burst_rdata[first_after]));
+      end
+      for (int i = first_after + 1; i < BURST_MAX; i++) begin
+        if (burst_rdata[i][3] !== 1'b0) begin
+          fail($sformatf("STATUS read %0d after the fabric reset gave %h", i, burst_rdata[i]));
+        end
+      end
+    end
+    expect_error_status(3'b000);
+  endtask
+
+  task automatic test_errors();
+    logic [31:0] rdata;
+    logic        resp;
+    start(1);
+    expect_error_status(3'b000);
+    sweep_flag(0);
+    sweep_flag(1);
+
+    // ERROR[2] is set in the first cycle of an error response, and no write
+    // data phase can share that cycle, so the clearing write comes directly
+    // after the response, then directly before one.
+    set_burst(0, 1'b0, 12'h040);
+    set_burst(1, 1'b1, ERROR, 32'h4);
+    set_burst(2, 1'b0, STATUS);
+    set_burst(3, 1'b0, ERROR);
+    ahb_burst(4);
+    if (burst_rdata[2][3] !== 1'b0 || burst_rdata[3] !== 32'h0) begin
+      fail($sformatf("clearing write right after an error response: STATUS %h, ERROR %h", burst_rdata[2],
+                     burst_rdata[3]));
+    end
+    ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
+    expect_error_status(3'b100);
+    set_burst(0, 1'b1, ERROR, 32'h4);
+    set_burst(1, 1'b0, 12'h040);
+    set_burst(2, 1'b0, STATUS);
+    set_burst(3, 1'b0, ERROR);
+    ahb_burst(4);
+    if (burst_rdata[2][3] !== 1'b1 || burst_rdata[3] !== 32'h4) begin
+      fail($sformatf("error response right after a clearing write: STATUS %h, ERROR %h", burst_rdata[2],
+                     burst_rdata[3]));
+    end
+    clear_error_status(3'b100, 3'b000);
+
+    // all three, cleared one at a time
+    send_error_token(0);
+    send_error_token(1);
+    ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
+    repeat (20) @(posedge hclk);
+    expect_error_status(3'b111);
+    clear_error_status(3'b001, 3'b110);
+    clear_error_status(3'b100, 3'b010);
+    clear_error_status(3'b010, 3'b000);
+
+    // fabric reset, one flag at a time
+    for (int flag = 0; flag < 3; flag++) begin
+      if (flag < 2) begin
+        send_error_token(flag);
+      end else begin
+        ahb_access(1'b0, 12'h01C, '0, 3'd2, rdata, resp);
+      end
+      repeat (20) @(posedge hclk);
+      burst_reset(3'b001 << flag);
+    end
+  endtask
+
   // Each partition in turn returns its credits late, so that its own counter
   // alone must stop each stream. The stand-in fails a token sent to it with
   // every slot held.
@@ -663,12 +950,14 @@ module top_tb;
       "reset": test_reset();
       "order": test_order();
       "credits": test_credits();
+      "errors": test_errors();
       "all": begin
         test_stream();
         test_regs();
         test_reset();
         test_order();
         test_credits();
+        test_errors();
       end
       default: fail({"unknown test ", test_name});
     endcase
