--- a/tb/kobellite_dfu_tb.sv
+++ b/tb/kobellite_dfu_tb.sv
@@ -205,6 +205,10 @@
   longint input_gap_cycles = 0;
   longint input_refused_cycles = 0;
 
+  // one pause of pause_cycles after frame beat pause_at_beat is accepted
+  longint pause_at_beat = -1;
+  int  pause_cycles = 0;
+
   always @(posedge clk) begin
     if (frames_to_send > 0 && !s_axis_tvalid) input_gap_cycles++;
     if (source_from_frame && s_axis_tvalid && !s_axis_tready) input_refused_cycles++;
@@ -223,6 +227,10 @@
         if (frame_beats_accepted == window_first_beat) window_from_ns = $realtime;
         if (frame_beats_accepted == window_last_beat) window_to_ns = $realtime;
         frame_beats_accepted++;
+        if (frame_beats_accepted == pause_at_beat) begin
+          input_gap_left = pause_cycles;
+          pause_at_beat = -1;
+        end
         // stripes are counted by position, because the frame case marks some beats wrongly
         if (source_index % stripe_input_beats == 0 && stripe_inputs_started < STRIPES_MAX) begin
           stripe_input_cycle[stripe_inputs_started] = cycle;
@@ -292,6 +300,7 @@
   longint stripe_output_cycle [STRIPES_MAX];
 
   longint output_stalled_cycles = 0;
+  bit  ready_hold = 1'b0;
 
   always @(posedge clk) begin
     got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
@@ -333,7 +342,9 @@
     if (output_checking && m_axis_tvalid === 1'b1 && m_axis_tready && ready_stall_percent > 0
         && draw(output_random, 1) % 100 < ready_stall_percent)
       ready_stall_left = 1 + draw(output_random, 2) % ready_stall_max;
-    if (ready_stall_left > 0) begin
+    if (ready_hold) begin
+      m_axis_tready <= 1'b0;
+    end else if (ready_stall_left > 0) begin
       ready_stall_left--;
       m_axis_tready <= 1'b0;
     end else begin
@@ -354,6 +365,69 @@
     if (reset_checking && !reg_rst_n && reg_ack !== 1'b0)
       fail("reg_ack is not low while reg_rst_n is asserted");
 
+  // waits seen at the stream ports, which decide STATUS.input_late and STATUS.output_stall
+
+  // The beat for a slot is taken at the slot's start, and the next slot is due 120 cycles after
+  // it, so a wait of more than SLOT_CYCLES with s_axis_tready high and no beat offered inside a
+  // frame must set input_late. A wait of up to STALL_CLEAR_CYCLES cannot, as long as the input
+  // buffer is freed within 20 cycles of the slot's start.
+  localparam int STALL_CLEAR_CYCLES = 100;
+
+  int  input_wait = 0;
+  int  input_wait_max = 0;
+  int  output_wait = 0;
+  int  output_wait_max = 0;
+  int  output_wait_row_left = 0;
+  bit  output_stall_seen = 1'b0;
+
+  function automatic int beats_left_in_row(input int index);
+    int count;
+    count = 0;
+    if (expect_length == 0) return 0;
+    while (index < expect_total && !expect_beats[index % expect_length][32]) begin
+      count++;
+      index++;
+    end
+    return count;
+  endfunction
+
+  // With a two-entry output buffer, a beat held on the port with the next beat on its way stops
+  // the slot after that one, which is due at most 120 cycles after the held beat appeared. A hold
+  // of up to STALL_CLEAR_CYCLES cannot fill the buffer.
+  always @(posedge clk) begin
+    if (s_axis_tready === 1'b1 && !s_axis_tvalid && source_index != 0) input_wait++;
+    else input_wait = 0;
+    if (input_wait > input_wait_max) input_wait_max = input_wait;
+
+    if (output_checking && m_axis_tvalid === 1'b1 && !m_axis_tready) begin
+      if (output_wait == 0) output_wait_row_left = beats_left_in_row(expect_index);
+      output_wait++;
+    end else begin
+      output_wait = 0;
+    end
+    if (output_wait > output_wait_max) output_wait_max = output_wait;
+    if (output_wait > 2 * SLOT_CYCLES && output_wait_row_left >= 2) output_stall_seen = 1'b1;
+  end
+
+  task automatic stall_record_clear();
+    input_wait_max = 0;
+    output_wait_max = 0;
+    output_stall_seen = 1'b0;
+  endtask
+
+  // bits 3 and 4 that the waits since the last stall_record_clear call for, with a mask that
+  // leaves out a bit whose longest wait lies between the two bounds
+  task automatic stall_status(output logic [31:0] bits, output logic [31:0] mask);
+    bits = 32'h0;
+    mask = 32'hFFFF_FFFF;
+    if (input_wait_max > SLOT_CYCLES) bits[4] = 1'b1;
+    else if (input_wait_max > STALL_CLEAR_CYCLES) mask[4] = 1'b0;
+    if (output_stall_seen) bits[3] = 1'b1;
+    else if (output_wait_max > STALL_CLEAR_CYCLES) mask[3] = 1'b0;
+    $display("longest input wait %0d cycles, longest output hold %0d cycles, STATUS[4:3] expected %b, compared %b",
+             input_wait_max, output_wait_max, bits[4:3], mask[4:3]);
+  endtask
+
   // register port
 
   // The host drives the port REG_OUTPUT_DELAY_NS after the rising edge of reg_clk, never at the
@@ -423,11 +497,16 @@
   endtask
 
   task automatic reg_poll(input logic [7:0] addr, input logic [31:0] expected, input int limit, input string what);
+    reg_poll_masked(addr, expected, 32'hFFFF_FFFF, limit, what);
+  endtask
+
+  task automatic reg_poll_masked(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
+                                 input int limit, input string what);
     logic [31:0] rdata;
     logic err;
     for (int attempt = 0; attempt < limit; attempt++) begin
       reg_access(1'b0, addr, 32'h0, rdata, err);
-      if (err === 1'b0 && rdata === expected) begin
+      if (err === 1'b0 && (rdata & mask) === (expected & mask)) begin
         checks++;
         return;
       end
@@ -584,6 +663,31 @@
     end
   endtask
 
+  task automatic wait_output_beats(input int count);
+    longint start;
+    start = cycle;
+    while (expect_index < count) begin
+      @(posedge clk);
+      if (cycle - start > 800 * SLOT_CYCLES + 2 * count * SLOT_CYCLES) begin
+        fail($sformatf("only %0d of %0d output beats arrived", expect_index, count));
+        finish_run();
+      end
+    end
+  endtask
+
+  // the block waits for a beat inside a pause
+  task automatic wait_input_wait(input int cycles);
+    longint start;
+    start = cycle;
+    while (input_wait < cycles) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail($sformatf("the block never waited %0d cycles for a beat", cycles));
+        finish_run();
+      end
+    end
+  endtask
+
   task automatic wait_frame_end(input logic [31:0] frame_count, input logic [31:0] status, input string what);
     reg_poll(ADDR_STATUS, status, 4000, {what, ", frame end"});
     reg_read_expect(ADDR_FRAME_COUNT, frame_count, {what, ", frame count"});
@@ -941,6 +1045,8 @@
     wait_outputs("frame");
     wait_frame_end(32'h1, 32'h4, "frame");
     check_stripes(slot_cycles);
+    reg_write_expect(ADDR_STATUS, 32'h18, 1'b0, "status write of bits 3 and 4");
+    reg_read_expect(ADDR_STATUS, 32'h4, "framing error kept by a write of bits 3 and 4");
     reg_write_expect(ADDR_STATUS, 32'h3, 1'b0, "status write without bit 2");
     reg_read_expect(ADDR_STATUS, 32'h4, "framing error kept");
     reg_write_expect(ADDR_STATUS, 32'h4, 1'b0, "framing error clear");
@@ -966,18 +1072,90 @@
              1.0e9 / (period_ns * real'(frame_cycles)), frame_rate_of_slot(slot_cycles), slot_cycles);
   endtask
 
-  task automatic test_backpressure();
-    watchdog_ns = 1.5e6 * period_ns + 300000.0;
-    power_up();
-    load_settings("small", -1, 32'h1);
+  task automatic set_random_stalls();
     input_gap_percent = 12;
     input_gap_max = 400;
     ready_percent = 60;
     ready_stall_percent = 4;
     ready_stall_max = 1500;
+  endtask
+
+  // seed 1 leads with a frame of placed pauses and holds, then a random one
+  task automatic placed_stalls();
+    logic [31:0] rdata;
+    logic err;
+
+    // input pause of 150 cycles, absorbed by the beat already in the input buffer
+    pause_cycles = 150;
+    pause_at_beat = 60;
+    wait_frame_beats(100);
+    check(input_wait_max <= STALL_CLEAR_CYCLES, $sformatf("absorbed pause: the block waited %0d cycles for a beat", input_wait_max));
+    reg_read_expect(ADDR_STATUS, 32'h2, "input pause absorbed by the input buffer");
+
+    // input pause of 400 cycles, longer than a slot's slack
+    pause_cycles = 400;
+    pause_at_beat = 120;
+    wait_frame_beats(130);
+    check(input_wait_max > SLOT_CYCLES, $sformatf("late pause: the block waited only %0d cycles for a beat", input_wait_max));
+    reg_read_expect(ADDR_STATUS, 32'h12, "input pause of 400 cycles");
+
+    // a clear written while a slot waits for its beat meets an event and is lost
+    pause_cycles = 1500;
+    pause_at_beat = 200;
+    wait_frame_beats(200);
+    wait_input_wait(200);
+    reg_write_expect(ADDR_STATUS, 32'h10, 1'b0, "input_late clear while a slot waits");
+    reg_read_expect(ADDR_STATUS, 32'h12, "input_late kept by the slot waiting through the clear");
+    check(input_wait > 0, "the pause ended before the clear was read back");
+
+    // output held in the flush rows, both bits then set
+    wait_output_beats(20);
+    ready_hold = 1'b1;
+    wait_cycles(600);
+    check(output_stall_seen, "the output hold did not reach a slot that sends a beat");
+    reg_read_expect(ADDR_STATUS, 32'h1A, "output held for 600 cycles in the flush rows");
+    reg_write_expect(ADDR_STATUS, 32'h08, 1'b0, "output_stall clear while a slot waits");
+    reg_read_expect(ADDR_STATUS, 32'h1A, "output_stall kept by the slot waiting through the clear");
+    ready_hold = 1'b0;
+
+    // each bit cleared alone once the output flows
+    wait_output_beats(30);
+    reg_write_expect(ADDR_STATUS, 32'h08, 1'b0, "output_stall clear");
+    reg_read_expect(ADDR_STATUS, 32'h12, "output_stall cleared alone");
+    reg_write_expect(ADDR_STATUS, 32'h10, 1'b0, "input_late clear");
+    reg_read_expect(ADDR_STATUS, 32'h02, "input_late cleared alone");
+
+    // the next hold sets output_stall again
+    wait_output_beats(150);
+    ready_hold = 1'b1;
+    wait_cycles(600);
+    reg_read_expect(ADDR_STATUS, 32'h0A, "output_stall set again by the next hold");
+    ready_hold = 1'b0;
+
+    // clean record for the random frame
+    wait_output_beats(expect_length);
+    reg_write_expect(ADDR_STATUS, 32'h18, 1'b0, "stall bits clear before the random frame");
+    reg_access(1'b0, ADDR_STATUS, 32'h0, rdata, err);
+    check(err === 1'b0 && rdata[4:3] === 2'b00, $sformatf("stall bits after the clear read %h", rdata));
+    stall_record_clear();
+  endtask
+
+  task automatic test_backpressure();
+    logic [31:0] stall_bits;
+    logic [31:0] stall_mask;
+    watchdog_ns = 1.5e6 * period_ns + 300000.0;
+    power_up();
+    load_settings("small", -1, 32'h1);
+    if (seed != 1) set_random_stalls();
     send_frames("small", 2);
+    if (seed == 1) begin
+      placed_stalls();
+      set_random_stalls();
+    end
     wait_outputs("backpressure");
-    wait_frame_end(32'h2, 32'h0, "backpressure");
+    stall_status(stall_bits, stall_mask);
+    reg_poll_masked(ADDR_STATUS, stall_bits, stall_mask, 4000, "backpressure, frame end");
+    reg_read_expect(ADDR_FRAME_COUNT, 32'h2, "backpressure, frame count");
     $display("input gaps %0d cycles, input refused %0d cycles, output stalled %0d cycles",
              input_gap_cycles, input_refused_cycles, output_stalled_cycles);
     check(input_gap_cycles > 1000 && output_stalled_cycles > 1000, "the run did not stall both streams");
@@ -1003,17 +1181,26 @@
     wait_cycles(400);
     reg_read_expect(ADDR_STATUS, 32'h0, "enabled without a frame start");
 
-    // core reset in mid-frame, with a read under way
+    // core reset in mid-frame with both stall bits set and the output held, with a read under way
     send_frames("small", 1);
+    pause_cycles = 400;
+    pause_at_beat = 100;
     wait_frame_beats(200);
     reg_read_expect(ADDR_CONTROL, 32'h1, "control during a frame");
-    reg_start(1'b0, ADDR_CONTROL, 32'h0);
+    reg_read_expect(ADDR_STATUS, 32'h12, "input_late after an input pause of 400 cycles");
+    wait_output_beats(10);
+    ready_hold = 1'b1;
+    wait_cycles(600);
+    reg_read_expect(ADDR_STATUS, 32'h1A, "both stall bits before rst_n");
+    reg_start(1'b0, ADDR_STATUS, 32'h0);
     #0.2;
     source_abort = 1'b1;
     pulse_core_reset(47.3);
+    ready_hold = 1'b0;
     reg_finish(rdata, err);
     check(err === 1'b0 && rdata === 32'h0,
-          $sformatf("read stalled by rst_n returned %h with reg_err %b, expected the reset value 0", rdata, err));
+          $sformatf("STATUS read stalled by rst_n returned %h with reg_err %b, expected the reset value 0", rdata, err));
+    reg_read_expect(ADDR_CONTROL, 32'h0, "control after rst_n in mid-frame");
     reg_read_expect(ADDR_GEOMETRY, GEOMETRY_RESET, "geometry after rst_n");
     reg_read_expect(ADDR_FRAME_COUNT, 32'h0, "frame count after rst_n");
     accepted_before = beats_accepted;
@@ -1074,6 +1261,8 @@
     power_up();
     load_settings("small", -1, 32'h1);
     send_frames("small", 1);
+    pause_cycles = 400;
+    pause_at_beat = 40;
     wait_frame_beats(100);
 
     // reset during a read, then a read in the first cycle after it
@@ -1087,7 +1276,8 @@
     check(reg_ack === 1'b0, "reg_ack not masked at once by reg_rst_n");
     #33.0;
     reg_rst_n = 1'b1;
-    reg_read_expect(ADDR_ID, BLOCK_ID, "read right after reg_rst_n");
+    reg_read_expect(ADDR_STATUS, 32'h12, "status right after reg_rst_n, input_late kept");
+    reg_read_expect(ADDR_ID, BLOCK_ID, "identifier after reg_rst_n");
     reg_read_expect(ADDR_GEOMETRY, loaded_geometry, "geometry kept through reg_rst_n");
 
     // reset during a write of the same value
@@ -1099,12 +1289,16 @@
     #27.0;
     reg_rst_n = 1'b1;
     reg_read_expect(ADDR_CONTROL, 32'h1, "control right after reg_rst_n");
+    wait_output_beats(10);
+    ready_hold = 1'b1;
+    wait_cycles(600);
+    ready_hold = 1'b0;
     wait_outputs("frame through reg_rst_n");
-    wait_frame_end(32'h1, 32'h0, "frame through reg_rst_n");
+    wait_frame_end(32'h1, 32'h18, "frame through reg_rst_n");
 
     // a write cut by the reset lands whole or not at all
     reg_write_expect(ADDR_CONTROL, 32'h2, 1'b0, "load request");
-    reg_poll(ADDR_STATUS, 32'h1, 200, "window opening");
+    reg_poll(ADDR_STATUS, 32'h19, 200, "window opening");
     old_value = 32'hA5A5_0F0F;
     for (int delay = 0; delay < 6; delay++) begin
       reg_write_expect(ADDR_WEIGHT_DATA3, old_value, 1'b0, "staging word");
@@ -1120,8 +1314,15 @@
             $sformatf("write cut by reg_rst_n after %0d cycles left %h, neither %h nor %h", delay, rdata, old_value, ~old_value));
       old_value = {old_value[30:0], old_value[31]};
     end
+    #3.1;
+    reg_rst_n = 1'b0;
+    #21.0;
+    reg_rst_n = 1'b1;
+    reg_read_expect(ADDR_STATUS, 32'h19, "status right after reg_rst_n, both stall bits kept");
     reg_write_expect(ADDR_CONTROL, 32'h0, 1'b0, "window close");
-    reg_poll(ADDR_STATUS, 32'h0, 200, "window closing");
+    reg_poll(ADDR_STATUS, 32'h18, 200, "window closing");
+    reg_write_expect(ADDR_STATUS, 32'h18, 1'b0, "stall bits clear");
+    reg_read_expect(ADDR_STATUS, 32'h0, "stall bits cleared");
     reg_read_expect(ADDR_FRAME_COUNT, 32'h1, "frame count kept through reg_rst_n");
   endtask
 
@@ -1160,8 +1361,12 @@
     send_frames("update", 1);
     wait_frame_beats(30);
     reg_write_expect(ADDR_CONTROL, 32'h0, 1'b0, "disable during a frame");
+    pause_cycles = 400;
+    pause_at_beat = frame_beats_accepted + 2;
     wait_outputs("frame after disable");
-    wait_frame_end(32'h3, 32'h0, "frame after disable");
+    wait_frame_end(32'h3, 32'h10, "frame after disable, input pause after the disable");
+    reg_write_expect(ADDR_STATUS, 32'h10, 1'b0, "input_late clear");
+    reg_read_expect(ADDR_STATUS, 32'h0, "input_late cleared after the disabled frame");
     send_frames("update", 1);
     expect_total = 0;
     wait_frame_beats(source_length);
@@ -1426,6 +1631,20 @@
     read_bist_status(status);
     check(status === 24'h0, $sformatf("BIST started outside BIST mode, status %h", status));
 
+    // BIST mode entered while the slots of a frame are due
+    if (!faulty) begin
+      send_frames("small", 1);
+      expect_total = 0;
+      wait_frame_beats(50);
+      reg_read_expect(ADDR_STATUS, 32'h2, "frame before BIST mode");
+      set_test_mode(2'b10, mode);
+      abort_input();
+      reg_read_expect(ADDR_STATUS, 32'h0, "BIST mode entered in a frame");
+      set_test_mode(2'b00, mode);
+      expect_input_ready(1'b1, "after BIST mode left in a frame");
+      reg_read_expect(ADDR_STATUS, 32'h0, "BIST mode left in a frame");
+    end
+
     // a staged word that would show if a WEIGHT_INDEX write reached a macro during the run
     reg_write_expect(ADDR_CONTROL, 32'h3, 1'b0, "load request");
     reg_poll(ADDR_STATUS, 32'h1, 200, "window opening");
