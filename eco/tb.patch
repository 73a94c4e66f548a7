diff --git a/tb/vtx_ahb_master.sv b/tb/vtx_ahb_master.sv
index f757352..7878bb1 100644
--- a/tb/vtx_ahb_master.sv
+++ b/tb/vtx_ahb_master.sv
@@ -33,6 +33,7 @@ module vtx_ahb_master (
   logic [7:0]  address    [SLOTS];
   logic [2:0]  size       [SLOTS];
   logic [31:0] data       [SLOTS];
+  logic        echo       [SLOTS];   // a write of what the transfer before it read
   logic        sequential [SLOTS];
   int          other_wait [SLOTS];
   logic [31:0] read_data  [SLOTS];
@@ -80,7 +81,7 @@ module vtx_ahb_master (
 
   task automatic add(input logic [1:0] slot_kind, input logic slot_write, input logic [7:0] slot_address,
                      input logic [2:0] slot_size, input logic [31:0] slot_data, input logic slot_sequential,
-                     input int slot_other_wait);
+                     input int slot_other_wait, input logic slot_echo);
     if (count >= SLOTS) begin
       $display("BENCH FAIL: AHB transfer list overflow");
       $finish;
@@ -91,6 +92,7 @@ module vtx_ahb_master (
     address[count]    = slot_address;
     size[count]       = slot_size;
     data[count]       = slot_data;
+    echo[count]       = slot_echo;
     sequential[count] = slot_sequential;
     other_wait[count] = slot_other_wait;
     read_data[count]  = 32'h0000_0000;
@@ -115,6 +117,9 @@ module vtx_ahb_master (
       if (data_index >= 0) begin
         case (kind[data_index])
           TO_SLAVE: begin
+            if (write[data_index] && echo[data_index] && data_index > 0) begin
+              data[data_index] = read_data[data_index - 1];
+            end
             hwdata    = write[data_index] ? data[data_index] : noise();
             ready_now = blind || hreadyout;
             if (ready_now) begin
diff --git a/tb/vtx_tb.sv b/tb/vtx_tb.sv
index 9515ee4..43148b9 100644
--- a/tb/vtx_tb.sv
+++ b/tb/vtx_tb.sv
@@ -10,6 +10,7 @@ module vtx_tb;
   localparam int SWEEP_CYCLES   = 128;
   localparam int SWEEP_LIMIT    = 160;   // sweep, reset synchronizer and a margin
   localparam int STATUS_SETTLE  = 32;    // hclk cycles for a status crossing to land
+  localparam int WATCH_SETTLE   = 64;    // hclk cycles that a watch of EMPTY goes on after the last result
   localparam int POLL_LIMIT     = 400;
   localparam int SETTLE_LIMIT   = 8;     // hclk cycles from a write to UPDATING clear, crossing idle
   localparam int HOLD_LIMIT     = 600;
@@ -25,7 +26,7 @@ module vtx_tb;
   localparam logic [7:0]  ADDR_SPLIT  = 8'h0C;
   localparam logic [7:0]  ADDR_VERTEX = 8'h10;
   localparam logic [7:0]  ADDR_STATUS = 8'h14;
-  localparam logic [31:0] ID_VALUE    = 32'h5654_5801;
+  localparam logic [31:0] ID_VALUE    = 32'h5654_5802;
   localparam logic [31:0] PEAK_MAX    = 32'h0000_ffff;
 
   // CLOCKS
@@ -610,11 +611,12 @@ module vtx_tb;
   endtask
 
   // PORT ENGINE STATE
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     READY_HIGH,
     READY_RANDOM,
     READY_AFTER_VALID,
-    READY_HOLD
+    READY_HOLD,
+    READY_DELAYED
   } receiver_e;
 
   bit        engine_on = 1'b0;
@@ -622,6 +624,7 @@ module vtx_tb;
   int        ready_stay_percent = 80;
   int        stall_stay_percent = 60;
   int        long_stall_per_mille = 0;
+  int        ready_delay = 0;   // READY_DELAYED: cycles each result waits before res_ready rises
   bit        gaps_on = 1'b0;
   bit        directed_on = 1'b0;
   bit        r2_check = 1'b0;
@@ -646,6 +649,9 @@ module vtx_tb;
   int          stall_run_most = 0;
   logic [35:0] previous_result = '0;
   logic [1:0]  stall_history = 2'b00;
+  bit          previous_valid = 1'b0;
+  bit          previous_transfer = 1'b0;
+  int          result_age = 0;         // earlier cycles in which the result now offered was offered
 
   bit  core_reset_seen = 1'b0;
   bit  sweep_done = 1'b0;
@@ -663,13 +669,59 @@ module vtx_tb;
   int  last_progress = 0;
   int  cycle_limit = 200000;
 
-  logic [1:0] status_must = 2'b00;
-  logic [1:0] status_may = 2'b00;
+  logic [2:0] status_must = 3'b000;
+  logic [2:0] status_may = 3'b000;
 
   function automatic void note_progress();
     last_progress = cycle;
   endfunction
 
+  // EMPTY EVENTS
+  // EMPTY is raised when a result with a zero count loads, which the bench sees as a result offered for the first
+  // time. A message of the status crossing lands within STATUS_SETTLE hclk cycles, so a reset or a clear that comes
+  // sooner after a load may meet it in flight.
+  localparam real SETTLE_NS = STATUS_SETTLE * HCLK_PERIOD;
+
+  int  results_loaded = 0;
+  int  empty_results = 0;
+  int  empty_since_core_reset = 0;
+  real empty_load_ns = -1.0e9;     // last zero-count load
+  real empty_must_ns = -1.0e9;     // first zero-count load since EMPTY was last expected clear
+  bit  empty_watch = 1'b0;
+  real empty_loads [$];
+  int  empty_sets = 0;
+
+  function automatic bit entry_empty(input int entry);
+    return play_zero[entry] || event_count(play_event[entry]) == 0;
+  endfunction
+
+  function automatic bit empty_recent();
+    return $realtime - empty_load_ns < SETTLE_NS;
+  endfunction
+
+  function automatic void note_load();
+    results_loaded = results_loaded + 1;
+    if (outstanding.size() == 0 || !entry_empty(outstanding[0])) begin
+      return;
+    end
+    empty_results = empty_results + 1;
+    empty_since_core_reset = empty_since_core_reset + 1;
+    empty_load_ns = $realtime;
+    if (empty_watch) begin
+      empty_loads.push_back($realtime);
+    end
+
+    // The flags are held in reset, and what reaches them after hresetn ends is not specified
+    if (!hresetn) begin
+      status_may[2] = 1'b1;
+      return;
+    end
+    if (!status_must[2]) begin
+      empty_must_ns = $realtime;
+    end
+    status_must[2] = 1'b1;
+  endfunction
+
   // Events in flight give no result after rst_n. Their flags may or may not have reached STATUS.
   function automatic void abort_traffic();
     while (outstanding.size() > 0) begin
@@ -781,6 +833,12 @@ module vtx_tb;
         end
         if (!core_reset_seen) begin
           abort_traffic();
+          // The core reset may cut an EMPTY message that has not landed
+          if (status_must[2] && $realtime - empty_must_ns < SETTLE_NS) begin
+            status_must[2] = 1'b0;
+            status_may[2] = 1'b1;
+          end
+          empty_since_core_reset = 0;
         end
         core_reset_seen = 1'b1;
         sweep_done = 1'b0;
@@ -818,6 +876,12 @@ module vtx_tb;
         end
       end
 
+      // RESULT LOAD
+      if (rst_n && res_valid && (!previous_valid || previous_transfer)) begin
+        note_load();
+        result_age = 0;
+      end
+
       // TRACK OFFER
       if (play_next < play_released) begin
         ev          = play_event[entry];
@@ -862,6 +926,7 @@ module vtx_tb;
         READY_HIGH:        ready = 1'b1;
         READY_HOLD:        ready = 1'b0;
         READY_AFTER_VALID: ready = after_valid_armed;
+        READY_DELAYED:     ready = result_age >= ready_delay;
         default: begin
           if (long_stall_left > 0) begin
             long_stall_left = long_stall_left - 1;
@@ -976,10 +1041,17 @@ module vtx_tb;
       previous_stall = stall;
       previous_result = {res_count, res_z0, res_weight};
       after_valid_armed = rst_n && res_valid && !ready;
+      previous_valid = rst_n && res_valid;
+      previous_transfer = result_transfer;
+      if (res_valid) begin
+        result_age = result_age + 1;
+      end
       previous_rst_n = rst_n;
     end else begin
       trk_valid = 1'b0;
       res_ready = 1'b0;
+      previous_valid = 1'b0;
+      previous_transfer = 1'b0;
       previous_rst_n = rst_n;
     end
   end
@@ -1024,7 +1096,10 @@ module vtx_tb;
     register_model[2] = 32'd4;
     register_model[3] = 32'd12;
     register_model[4] = 32'd1000;
-    status_must = 2'b00;
+    status_must = 3'b000;
+    if (empty_recent()) begin
+      status_may[2] = 1'b1;
+    end
   endfunction
 
   function automatic void model_write(input logic [7:0] address, input logic [2:0] size, input logic [31:0] value);
@@ -1035,9 +1110,13 @@ module vtx_tb;
       mask = lane_mask(address, size) & register_mask(index);
       register_model[index] = (register_model[index] & ~mask) | (value & mask);
     end else if (index == 5) begin
-      mask = lane_mask(address, size) & 32'h0000_0003;
-      status_must = status_must & ~mask[1:0];
-      status_may  = status_may & ~mask[1:0];
+      mask = lane_mask(address, size) & 32'h0000_0007;
+      status_must = status_must & ~mask[2:0];
+      status_may  = status_may & ~mask[2:0];
+      // A clear may come before the take of an EMPTY message in flight
+      if (mask[2] && empty_recent()) begin
+        status_may[2] = 1'b1;
+      end
     end
   endfunction
 
@@ -1052,7 +1131,7 @@ module vtx_tb;
       end
     end else if (index == 5) begin
       status_value = value;
-      if ((value & 32'hffff_fefc) != 0) begin
+      if ((value & 32'hffff_fef8) != 0) begin
         fail($sformatf("STATUS read 0x%08h: unused bits set", value));
       end
     end else if (value != 0) begin
@@ -1069,6 +1148,7 @@ module vtx_tb;
     logic [31:0] data;
     logic        sequential;
     logic [7:0]  other_wait;
+    logic        echo;
   } transfer_t;
 
   localparam logic [1:0] TO_SLAVE    = 2'd0;
@@ -1084,15 +1164,20 @@ module vtx_tb;
 
   task automatic bus_write(input logic [7:0] address, input logic [31:0] value, input logic [2:0] size,
                            input bit sequential);
-    bus_list.push_back('{TO_SLAVE, 1'b1, address, size, value, sequential, 8'd0});
+    bus_list.push_back('{TO_SLAVE, 1'b1, address, size, value, sequential, 8'd0, 1'b0});
+  endtask
+
+  // A write of the word that the transfer before it read, as software clears the flags that it has seen
+  task automatic bus_echo(input logic [7:0] address);
+    bus_list.push_back('{TO_SLAVE, 1'b1, address, 3'd2, 32'h0, 1'b0, 8'd0, 1'b1});
   endtask
 
   task automatic bus_read(input logic [7:0] address, input logic [2:0] size, input bit sequential);
-    bus_list.push_back('{TO_SLAVE, 1'b0, address, size, 32'h0, sequential, 8'd0});
+    bus_list.push_back('{TO_SLAVE, 1'b0, address, size, 32'h0, sequential, 8'd0, 1'b0});
   endtask
 
   task automatic bus_other(input logic [1:0] kind, input bit write, input logic [7:0] address, input int waits);
-    bus_list.push_back('{kind, write, address, 3'd2, 32'h0, 1'b0, 8'(waits)});
+    bus_list.push_back('{kind, write, address, 3'd2, 32'h0, 1'b0, 8'(waits), 1'b0});
   endtask
 
   // One process runs every transfer list, so that the transfer code exists once
@@ -1111,7 +1196,7 @@ module vtx_tb;
       ahb.clear();
       foreach (bus_list[i]) begin
         ahb.add(bus_list[i].kind, bus_list[i].write, bus_list[i].address, bus_list[i].size, bus_list[i].data,
-                bus_list[i].sequential, int'(bus_list[i].other_wait));
+                bus_list[i].sequential, int'(bus_list[i].other_wait), bus_list[i].echo);
       end
       ahb.blind = bus_blind;
       ahb.run();
@@ -1176,54 +1261,54 @@ module vtx_tb;
   // Checks the sticky flags once traffic has stopped, then clears them with write-1-to-clear
   task automatic check_status();
     logic [31:0] value;
-    logic [1:0]  flags;
+    logic [2:0]  flags;
     repeat (STATUS_SETTLE) @(posedge hclk);
     register_read(ADDR_STATUS, value);
-    flags = value[1:0];
+    flags = value[2:0];
     if (value[8]) begin
       fail("UPDATING set with no configuration write pending");
     end
     if ((status_must & ~flags) != 0) begin
-      fail($sformatf("STATUS flags %02b miss %02b, which events since the last clear set (1 OVERFLOW, 2 SATURATED)",
-                     flags, status_must));
+      fail($sformatf("STATUS flags %03b miss %03b, which events since the last clear set %s", flags, status_must,
+                     "(1 OVERFLOW, 2 SATURATED, 4 EMPTY)"));
     end
     if ((flags & ~(status_must | status_may)) != 0) begin
-      fail($sformatf("STATUS flags %02b set, no event since the last clear sets %02b", flags,
+      fail($sformatf("STATUS flags %03b set, no event since the last clear sets %03b", flags,
                      flags & ~(status_must | status_may)));
     end
     if (flags != 0) begin
       status_must = flags;
-      status_may = 2'b00;
+      status_may = 3'b000;
       register_write(ADDR_STATUS, 32'h0000_0000);
       register_read(ADDR_STATUS, value);
-      if (value[1:0] != flags) begin
-        fail($sformatf("writing 0 to STATUS changed its flags from %02b to %02b", flags, value[1:0]));
+      if (value[2:0] != flags) begin
+        fail($sformatf("writing 0 to STATUS changed its flags from %03b to %03b", flags, value[2:0]));
       end
-      for (int b = 0; b < 2; b++) begin
+      for (int b = 0; b < 3; b++) begin
         if (flags[b]) begin
           bus_clear();
           bus_write(ADDR_STATUS, (random_value() & 32'hffff_ff00) | (32'h1 << b), 3'd0, 1'b0);
           bus_read(ADDR_STATUS, 3'd2, 1'b0);
           bus_go();
           flags[b] = 1'b0;
-          if (status_value[1:0] != flags) begin
-            fail($sformatf("STATUS flags %02b after a write of 1 to bit %0d, expected %02b", status_value[1:0], b,
+          if (status_value[2:0] != flags) begin
+            fail($sformatf("STATUS flags %03b after a write of 1 to bit %0d, expected %03b", status_value[2:0], b,
                            flags));
           end
         end
       end
       w1c_checked = w1c_checked + 1;
     end
-    status_must = 2'b00;
-    status_may = 2'b00;
+    status_must = 3'b000;
+    status_may = 3'b000;
   endtask
 
-  // Checks that STATUS holds no flag at all, as after hresetn
+  // Checks that STATUS holds no flag, as after hresetn. Only an EMPTY message that was in flight may set its flag.
   task automatic check_status_clear();
     logic [31:0] value;
     register_read(ADDR_STATUS, value);
-    if (value[1:0] != 2'b00) begin
-      fail($sformatf("STATUS flags %02b after hresetn, expected none", value[1:0]));
+    if (value[1:0] != 2'b00 || (value[2] && !status_must[2] && !status_may[2])) begin
+      fail($sformatf("STATUS flags %03b after hresetn, expected none", value[2:0]));
     end
   endtask
 
@@ -2296,6 +2381,449 @@ module vtx_tb;
     check_status();
   endtask
 
+  // STATUS RUN
+  // Directed results for EMPTY. A weak track keeps no peak, and a track of weight 20 keeps a peak whose weight stays
+  // under VERTEX_THRESHOLD, so both give a zero count. The others count one vertex each.
+  int status_weak = 0;
+  int status_low = 0;
+  int status_vertex = 0;
+  int status_traffic = 0;
+  int status_saturated = 0;
+
+  task automatic build_status();
+    build_first = track_total;
+
+    status_weak = event_total;
+    build_track(512, 1, 0, 8);
+    build_event("weak track", 16'd300, 8'd4, 8'd12, 18'd1000, 0);
+
+    status_low = event_total;
+    build_track(400, 1, 0, 20);
+    build_event("low vertex", 16'd300, 8'd4, 8'd12, 18'd1000, 0);
+
+    status_vertex = event_total;
+    build_track(600, 1, 0, 63);
+    build_event("one vertex", 16'd300, 8'd4, 8'd12, 18'd1000, 0);
+
+    // Thirty tracks on one bin keep tracks flowing around a reset
+    status_traffic = event_total;
+    for (int i = 0; i < 30; i++) begin
+      build_track(700, 2, 1, 20);
+    end
+    build_event("thirty tracks", 16'd300, 8'd4, 8'd12, 18'd1000, 0);
+
+    // Bin 800 clamps at 65535, so SATURATED crosses in a message of its own
+    status_saturated = event_total;
+    for (int i = 0; i < 67; i++) begin
+      build_track(800, 1, 0, 63);
+    end
+    build_event("saturated bin", 16'd300, 8'd4, 8'd12, 18'd1000, 0);
+
+    if (event_count(status_weak) != 0 || event_count(status_low) != 0 || event_count(status_vertex) == 0 ||
+        event_count(status_traffic) == 0 || event_flags(status_traffic) != 2'b00 ||
+        event_count(status_saturated) == 0 || event_flags(status_saturated) != 2'b10) begin
+      fatal("the directed EMPTY events do not give the counts they are built for");
+    end
+  endtask
+
+  // Reads STATUS and writes back what it read, as software clears the flags that it has seen, until every result is
+  // in and WATCH_SETTLE hclk cycles after. Each read that shows EMPTY is one set.
+  task automatic watch_empty();
+    real quiet_ns;
+    quiet_ns = -1.0;
+    while (!run_over) begin
+      if (play_next >= play_released && outstanding_count == 0) begin
+        if (quiet_ns < 0.0) begin
+          quiet_ns = $realtime;
+        end else if ($realtime - quiet_ns > WATCH_SETTLE * HCLK_PERIOD) begin
+          break;
+        end
+      end
+      bus_clear();
+      for (int i = 0; i < 8; i++) begin
+        bus_read(ADDR_STATUS, 3'd2, 1'b0);
+        bus_echo(ADDR_STATUS);
+      end
+      bus_go();
+      for (int i = 0; i < 8; i++) begin
+        if (ahb.read_data[2 * i][2]) begin
+          empty_sets = empty_sets + 1;
+        end
+      end
+    end
+  endtask
+
+  // Plays one or two events under the given receiver while the watch runs. EMPTY must be set once for each
+  // zero-count result, and stay clear once the watch has cleared it.
+  int empty_steps = 0;
+
+  task automatic empty_step(input string step, input int first_event, input int second_event, input receiver_e mode,
+                            input int delay);
+    logic [31:0] value;
+    int          stalls;
+    int          zeros;
+    check_status();
+    zeros = int'(event_count(first_event) == 0);
+    if (second_event >= 0) begin
+      zeros = zeros + int'(event_count(second_event) == 0);
+    end
+    receiver = mode;
+    ready_delay = delay;
+    empty_loads.delete();
+    empty_sets = 0;
+    empty_watch = 1'b1;
+    stalls = stall_cycles;
+    release_entry(first_event, 1'b0, -1);
+    if (second_event >= 0) begin
+      release_entry(second_event, 1'b0, -1);
+    end
+    watch_empty();
+    empty_watch = 1'b0;
+    receiver = READY_HIGH;
+    stalls = stall_cycles - stalls;
+    if (empty_loads.size() == 2) begin
+      $display("%s: %0d zero-count results %0.1f ns apart, EMPTY set %0d times, %0d stall cycles", step,
+               empty_loads.size(), empty_loads[1] - empty_loads[0], empty_sets, stalls);
+    end else begin
+      $display("%s: %0d zero-count results, EMPTY set %0d times, %0d stall cycles", step, empty_loads.size(),
+               empty_sets, stalls);
+    end
+    if (empty_loads.size() != zeros) begin
+      fail($sformatf("%s: %0d zero-count results loaded, the events give %0d", step, empty_loads.size(), zeros));
+    end
+    if (empty_sets != zeros) begin
+      fail($sformatf("%s: EMPTY set %0d times for %0d zero-count results", step, empty_sets, zeros));
+    end
+    if ((mode == READY_DELAYED && stalls < delay) || (mode == READY_AFTER_VALID && stalls == 0)) begin
+      fail($sformatf("%s: only %0d stall cycles", step, stalls));
+    end
+
+    // A set that repeats after the watch
+    repeat (STATUS_SETTLE) @(posedge hclk);
+    register_read(ADDR_STATUS, value);
+    if (value[2]) begin
+      fail($sformatf("%s: EMPTY set again after it was cleared, with no new zero-count result", step));
+    end
+    status_must = 3'b000;
+    status_may = 3'b000;
+    empty_steps = empty_steps + 1;
+  endtask
+
+  // After a reset that met an EMPTY message in flight, the message lands once or not at all
+  task automatic watch_in_flight(input string step);
+    empty_sets = 0;
+    watch_empty();
+    $display("%s: EMPTY set %0d times after the reset", step, empty_sets);
+    if (empty_sets > 1) begin
+      fail($sformatf("%s: EMPTY set %0d times for one zero-count result", step, empty_sets));
+    end
+    status_must = 3'b000;
+    status_may = 3'b000;
+  endtask
+
+  task automatic wait_empty_load(input int loads);
+    while (empty_results == loads && !run_over) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // CLEAR AGAINST TAKE
+  // From the load of a zero-count result, 16 STATUS transfers follow one a cycle: reads, and in slot clear_slot a
+  // write of 1 to EMPTY. A read reports the flag after the edge that ends its address phase, and the write clears at
+  // the edge after its own, so the first read that shows EMPTY places the take against the clear. A take at the
+  // write's own edge is cleared before any read sees it.
+  localparam int RACE_SLOTS  = 16;
+  localparam int RACE_BEFORE = 0;
+  localparam int RACE_AT     = 1;
+  localparam int RACE_AFTER  = 2;
+  localparam int RACE_UNSEEN = 3;
+
+  int race_hits [4] = '{0, 0, 0, 0};
+
+  task automatic race_trial(input int clear_slot, inout int take_slot);
+    logic [31:0] value;
+    int          loads;
+    int          first;
+    int          outcome;
+    bit          expected;
+    check_status();
+    loads = empty_results;
+    release_entry(status_weak, 1'b0, -1);
+    wait_empty_load(loads);
+    bus_clear();
+    for (int slot = 0; slot < RACE_SLOTS; slot++) begin
+      if (slot == clear_slot) begin
+        bus_write(ADDR_STATUS, 32'h0000_0004, 3'd2, 1'b0);
+      end else begin
+        bus_read(ADDR_STATUS, 3'd2, 1'b0);
+      end
+    end
+    bus_go();
+    first = -1;
+    for (int slot = RACE_SLOTS - 1; slot >= 0; slot--) begin
+      if (slot != clear_slot && ahb.read_data[slot][2]) begin
+        first = slot;
+      end
+    end
+    wait_quiet();
+    repeat (STATUS_SETTLE) @(posedge hclk);
+    register_read(ADDR_STATUS, value);
+
+    // With no write in the list, the trial only measures the take
+    if (clear_slot >= RACE_SLOTS) begin
+      outcome = RACE_AFTER;
+      take_slot = first;
+    end else if (first < 0 && value[2]) begin
+      outcome = RACE_AFTER;
+      take_slot = RACE_SLOTS;
+    end else if (first < 0) begin
+      outcome = RACE_UNSEEN;
+      take_slot = clear_slot;
+    end else if (first < clear_slot) begin
+      outcome = RACE_BEFORE;
+      take_slot = first;
+    end else if (first == clear_slot + 1) begin
+      outcome = RACE_AT;
+      take_slot = first;
+    end else begin
+      outcome = RACE_AFTER;
+      take_slot = first;
+    end
+    if (clear_slot >= RACE_SLOTS && first < 0) begin
+      fail($sformatf("EMPTY not set within %0d hclk cycles of a zero-count result", RACE_SLOTS));
+    end else if (clear_slot < RACE_SLOTS) begin
+      race_hits[outcome] = race_hits[outcome] + 1;
+    end
+    for (int slot = first + 1; first >= 0 && slot < RACE_SLOTS; slot++) begin
+      expected = outcome != RACE_BEFORE || slot < clear_slot;
+      if (slot != clear_slot && ahb.read_data[slot][2] != expected) begin
+        fail($sformatf("clear in slot %0d, EMPTY first read in slot %0d: slot %0d reads %0b", clear_slot, first, slot,
+                       ahb.read_data[slot][2]));
+      end
+    end
+    if (value[2] != (outcome == RACE_AT || outcome == RACE_AFTER)) begin
+      fail($sformatf("clear in slot %0d, EMPTY first read in slot %0d: STATUS reads %0b once settled", clear_slot,
+                     first, value[2]));
+    end
+    status_must = {value[2], 2'b00};
+    status_may = 3'b000;
+  endtask
+
+  // RESETS WITH EMPTY
+  // The event toggle at the output unit is one at a core reset when an odd number of zero-count results loaded since
+  // the last one, so each core reset here comes after an odd number.
+  task automatic make_parity_even(input string step);
+    if (empty_since_core_reset % 2 == 1) begin
+      empty_step({step, ", parity"}, status_weak, -1, READY_HIGH, 0);
+    end
+  endtask
+
+  // rst_n alone in mid-traffic, with EMPTY set, cleared after it was set, or its message in flight. With EMPTY
+  // cleared, a toggle or copy that the reset leaves apart, or a held flag that a later message carries again, would
+  // set it. The cleared case runs twice, so that the zero-count results since power-up are odd at one of the two
+  // resets as well as those since the last reset. A reset that meets a message in flight comes delay core cycles after
+  // the load.
+  localparam int CORE_RESET_SET       = 0;
+  localparam int CORE_RESET_CLEARED   = 1;
+  localparam int CORE_RESET_IN_FLIGHT = 2;
+
+  task automatic status_core_reset(input int mode, input int delay);
+    logic [31:0] value;
+    int          loads;
+    int          mark;
+    string       step;
+    bit          expected;
+    case (mode)
+      CORE_RESET_SET:     step = "rst_n with EMPTY set";
+      CORE_RESET_CLEARED: step = "rst_n with EMPTY cleared";
+      default:            step = $sformatf("rst_n %0d cycles after a zero-count result", delay);
+    endcase
+    make_parity_even(step);
+    check_status();
+    loads = empty_results;
+    release_entry(status_weak, 1'b0, -1);
+    for (int i = 0; i < 10; i++) begin
+      release_entry(status_traffic, 1'b0, -1);
+    end
+    wait_empty_load(loads);
+    if (mode == CORE_RESET_IN_FLIGHT) begin
+      wait_cycles(delay);
+    end else begin
+      repeat (2 * STATUS_SETTLE) @(posedge hclk);
+      register_read(ADDR_STATUS, value);
+      if (!value[2]) begin
+        fail($sformatf("%s: EMPTY not set before rst_n", step));
+      end
+    end
+    if (mode == CORE_RESET_CLEARED) begin
+      bus_clear();
+      bus_write(ADDR_STATUS, 32'h0000_0004, 3'd2, 1'b0);
+      bus_read(ADDR_STATUS, 3'd2, 1'b0);
+      bus_go();
+      if (status_value[2]) begin
+        fail($sformatf("%s: EMPTY still set after a write of 1 to it", step));
+      end
+    end
+    expected = mode == CORE_RESET_SET;
+    mark = entries_aborted;
+    core_reset_assert();
+    wait_cycles(4);
+    register_read(ADDR_STATUS, value);
+    if (mode != CORE_RESET_IN_FLIGHT && value[2] != expected) begin
+      fail($sformatf("%s: EMPTY reads %0b while rst_n is low", step, value[2]));
+    end
+    wait_cycles(20);
+    core_reset_release();
+
+    // First hclk cycle after rst_n
+    register_read(ADDR_STATUS, value);
+    if (mode != CORE_RESET_IN_FLIGHT && value[2] != expected) begin
+      fail($sformatf("%s: EMPTY reads %0b in the first read after rst_n", step, value[2]));
+    end
+    if (entries_aborted == mark) begin
+      fail($sformatf("%s: rst_n cut no event", step));
+    end
+    wait_sweep();
+    if (mode == CORE_RESET_IN_FLIGHT) begin
+      watch_in_flight(step);
+    end
+    wait_quiet();
+    check_status();
+    empty_step({step, ", one vertex after"}, status_vertex, -1, READY_HIGH, 0);
+    empty_step({step, ", weak track after"}, status_weak, -1, READY_HIGH, 0);
+  endtask
+
+  // hresetn alone in mid-traffic, with EMPTY landed, its message in flight, or a zero-count result loaded in reset.
+  // The reset meets a message in flight delay core cycles after the load.
+  localparam int BUS_RESET_LANDED    = 0;
+  localparam int BUS_RESET_IN_FLIGHT = 1;
+  localparam int BUS_RESET_ACROSS    = 2;
+
+  task automatic status_bus_reset(input int mode, input int delay);
+    logic [31:0] value;
+    int          loads;
+    int          entry;
+    string       step;
+    case (mode)
+      BUS_RESET_LANDED:    step = "hresetn with EMPTY set";
+      BUS_RESET_IN_FLIGHT: step = $sformatf("hresetn %0d cycles after a zero-count result", delay);
+      default:             step = "hresetn across a zero-count result";
+    endcase
+    check_status();
+    loads = empty_results;
+    entry = play_released;
+    release_entry(status_weak, 1'b0, -1);
+    for (int i = 0; i < 10; i++) begin
+      release_entry(status_traffic, 1'b0, -1);
+    end
+    if (mode == BUS_RESET_ACROSS) begin
+      wait_last_track(entry);
+      bus_reset_assert();
+      wait_empty_load(loads);
+      repeat (4) @(posedge hclk);
+    end else begin
+      wait_empty_load(loads);
+      if (mode == BUS_RESET_IN_FLIGHT) begin
+        wait_cycles(delay);
+      end else begin
+        repeat (2 * STATUS_SETTLE) @(posedge hclk);
+        register_read(ADDR_STATUS, value);
+        if (!value[2]) begin
+          fail($sformatf("%s: EMPTY not set before hresetn", step));
+        end
+      end
+      if (play_next >= play_released && outstanding_count == 0) begin
+        fail($sformatf("%s: no traffic when hresetn was asserted", step));
+      end
+      bus_reset_assert();
+      repeat (3) @(posedge hclk);
+    end
+    bus_reset_release();
+
+    // First hclk cycle after hresetn
+    check_status_clear();
+    read_all_registers();
+    if (mode != BUS_RESET_LANDED) begin
+      watch_in_flight(step);
+    end
+    wait_quiet();
+    check_status();
+    empty_step({step, ", one vertex after"}, status_vertex, -1, READY_HIGH, 0);
+    empty_step({step, ", weak track after"}, status_weak, -1, READY_HIGH, 0);
+  endtask
+
+  task automatic run_status();
+    logic [31:0] value;
+    int          take_slot;
+    int          clear_slot;
+    int          delays [4] = '{2, 5, 20, 150};
+
+    // Identifier of release 1.5
+    read_all_registers();
+    register_read(ADDR_ID, value);
+    if (value != 32'h5654_5802) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x56545802", value));
+    end
+
+    // One set for each zero-count result and none for a counted one, whatever the receiver does
+    empty_step("weak track", status_weak, -1, READY_HIGH, 0);
+    empty_step("low vertex", status_low, -1, READY_HIGH, 0);
+    empty_step("one vertex", status_vertex, -1, READY_HIGH, 0);
+    empty_step("weak track, ready one cycle after valid", status_weak, -1, READY_AFTER_VALID, 0);
+    empty_step("weak track, stall in the next cycle", status_weak, -1, READY_DELAYED, 1);
+    foreach (delays[i]) begin
+      empty_step($sformatf("weak track, stall of %0d cycles", delays[i]), status_weak, -1, READY_DELAYED, delays[i]);
+    end
+    empty_step("low vertex, ready one cycle after valid", status_low, -1, READY_AFTER_VALID, 0);
+    empty_step("one vertex, stall of 20 cycles", status_vertex, -1, READY_DELAYED, 20);
+
+    // A later message with another flag carries no EMPTY
+    empty_step("weak track, then a saturated bin", status_weak, status_saturated, READY_HIGH, 0);
+    empty_step("saturated bin, then a weak track", status_saturated, status_weak, READY_HIGH, 0);
+
+    // A second zero-count result while the first one's message crosses
+    empty_step("two weak tracks", status_weak, status_weak, READY_HIGH, 0);
+    empty_step("two weak tracks, each stalled 6 cycles", status_weak, status_low, READY_DELAYED, 6);
+    empty_step("weak track, then one vertex", status_weak, status_vertex, READY_AFTER_VALID, 0);
+
+    // Clear against take, aimed from the slot of the last take
+    take_slot = 0;
+    race_trial(RACE_SLOTS, take_slot);
+    for (int round = 0; round < 8; round++) begin
+      for (int aim = RACE_BEFORE; aim <= RACE_AFTER; aim++) begin
+        case (aim)
+          RACE_BEFORE: clear_slot = take_slot + 1;
+          RACE_AT:     clear_slot = take_slot - 1;
+          default:     clear_slot = take_slot - 3;
+        endcase
+        clear_slot = clear_slot < 0 ? 0 : clear_slot > RACE_SLOTS - 1 ? RACE_SLOTS - 1 : clear_slot;
+        race_trial(clear_slot, take_slot);
+      end
+    end
+    $display("clear against take: taken before the clear %0d, at its edge %0d, after it %0d, %s %0d",
+             race_hits[RACE_BEFORE], race_hits[RACE_AT], race_hits[RACE_AFTER], "at the write's own edge",
+             race_hits[RACE_UNSEEN]);
+    if (race_hits[RACE_BEFORE] == 0 || race_hits[RACE_AT] == 0 || race_hits[RACE_AFTER] == 0) begin
+      fail("clear against take: a case never occurred");
+    end
+    check_status();
+
+    // Resets with EMPTY
+    status_core_reset(CORE_RESET_SET, 0);
+    status_core_reset(CORE_RESET_CLEARED, 0);
+    status_core_reset(CORE_RESET_CLEARED, 0);
+    for (int delay = 1; delay <= 7; delay += 2) begin
+      status_core_reset(CORE_RESET_IN_FLIGHT, delay);
+    end
+    status_bus_reset(BUS_RESET_LANDED, 0);
+    for (int delay = 2; delay <= 14; delay++) begin
+      status_bus_reset(BUS_RESET_IN_FLIGHT, delay);
+    end
+    status_bus_reset(BUS_RESET_ACROSS, 0);
+    check_status();
+    $display("EMPTY: %0d steps, %0d zero-count results", empty_steps, empty_results);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2311,7 +2839,11 @@ module vtx_tb;
       void'(random_value());
     end
 
-    load_case(test_name, case_first, case_count);
+    if (test_name == "status") begin
+      build_status();
+    end else begin
+      load_case(test_name, case_first, case_count);
+    end
     if (test_name == "edges") begin
       build_directed();
     end
@@ -2344,6 +2876,8 @@ module vtx_tb;
       print_latency = 1'b1;
       limit_latency = 1'b1;
       run_case(1'b0, 1'b0);
+    end else if (test_name == "status") begin
+      run_status();
     end else if (test_name == "fast" || test_name == "random") begin
       run_case(1'b0, test_name == "random");
     end else begin
