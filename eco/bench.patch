diff --git a/tb/README.rst b/tb/README.rst
index bba6166..b4d1ea7 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,7 +42,8 @@ same plusargs.
      - meaning
    * - ``+case=RUN``
      - none
-     - read ``tests/cases/RUN/``
+     - read ``build/prc_eco/src/tests/cases/RUN/``, the patched copy of the
+       case folders
    * - ``+case_dir=DIR``
      - none
      - read the case from ``DIR`` instead
@@ -73,21 +74,40 @@ first ``ring_clk`` cycle after the station leaves reset, the testbench reads
 ``ID``, then sends a read and a write addressed to station ``c``, which must
 come back unchanged one ``ring_clk`` later. ``ring_station_id`` is 3. The
 compute reset is then released, and the first event runs in the first cycle
-after it ends.
+after it ends. A leading ``power_up ring`` keeps this order, and the
+``ring_read`` lines that follow it take the place of the read of ``ID``, so
+they run while the compute domain is still in reset. ``power_up compute``
+releases the compute reset first and the ring reset 8 ``ring_clk`` cycles
+later. A ring command that follows it is sent in the first ``ring_clk`` cycle
+after the ring reset, else ``ID`` is read there, and no packet for station
+``c`` is sent.
 
 A reset is asserted 0.3 of a period after a rising edge and released on a
 falling edge. The logic behind it leaves reset on the second rising edge after
 the release, so the first cycle after a reset is the one that this edge
 starts, and a transfer offered in it must complete on the next rising edge.
 ``check_first_cycle_layer`` and ``check_first_cycle_csi`` may also stand at
-the very start of ``events.txt``, or directly after a leading ``scan_reset``,
-where they apply to the power-up reset.
+the very start of ``events.txt``, or directly after the leading
+``scan_reset``, ``power_up`` and early ``ring_read`` lines, where they apply
+to the power-up compute reset.
 The ring access that follows ``reset_ring``, or a read of ``ID`` when no ring
 command follows, is sent in the first ``ring_clk`` cycle after the ring reset.
 ``reset_both`` releases the compute reset while the ring reset still holds,
 so the compute domain asks for its configuration copy before the ring can
 answer, and treats each release as the commands of its own reset do.
 
+``ring_read_at`` counts ``ring_clk`` cycles from the end of the last reset,
+as the interface document defines them for status reads (Interface and
+behaviour, section Status reads after a reset). Cycle 1 after a ring
+reset is the cycle that the station's second rising edge after the release
+starts. Cycle 1 after a compute reset is the first ``ring_clk`` cycle that
+starts after the ``clk`` edge on which the compute domain leaves reset. The
+packet is driven on the falling edge inside the cycle, so the block takes it
+on the rising edge that ends the cycle. The ring monitor counts the cycles on
+its own from ``rst_n``, ``ring_rst_n`` and both clocks, and the run fails
+unless the block takes the packet in the cycle named. Each such read prints
+its cycle, the start of cycle 1 and the time at which the packet was taken.
+
 A leading ``scan_reset`` raises ``test_mode`` after the sixth ``ring_clk``
 edge of power-up, while both resets are still low and ``scan_en`` is low. The
 read of ``ID`` that it sends after two ``ring_clk`` edges must be lost.
@@ -144,6 +164,9 @@ Checks
        ``done`` set, ``write`` and ``addr`` unchanged, and a write's data
        unchanged
      - every ring command
+   * - the block takes the read in the ``ring_clk`` cycle named, counted
+       from the last reset
+     - ``ring_read_at``
    * - no beat arrives at a resync mark without a compute reset, and every
        mark is used by the end of the run
      - each transfer, and at ``end``
@@ -222,8 +245,8 @@ would come back there.
        only the default ``SOURCE`` accepts
    * - C11, status read after a ring reset
      - ``ring_reset``
-     - ``CSI_DROPS`` in the first ring cycle after the reset reads the
-       count from before it
+     - ``CSI_DROPS`` reads 0 in the first ring cycle after each ring reset,
+       and the count from before the reset in cycle 20
    * - C13 to C15, when applied values act
      - ``config``
      - slot 57 keeps the old ``N_PRB`` and ``OUT_SHIFT``, a sounding in
diff --git a/tb/prc_tb.sv b/tb/prc_tb.sv
index a916a8f..9b382c6 100644
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -9,6 +9,7 @@ module prc_tb;
   localparam int GRACE_CYCLES = 8;
   localparam int POWER_UP_RING_CYCLES = 6;
   localparam int POWER_UP_CYCLES = 40;
+  localparam int COMPUTE_FIRST_RING_CYCLES = 8;
   localparam int SCAN_RESET_MIN_CYCLES = 4;
   localparam int QUIET_CYCLES = 64;
   localparam int TAIL_CYCLES = 200;
@@ -21,6 +22,7 @@ module prc_tb;
     CMD_WAIT_BEATS,
     CMD_RING_WRITE,
     CMD_RING_READ,
+    CMD_RING_READ_AT,
     CMD_RING_WAIT,
     CMD_APPLY,
     CMD_ANT_READY,
@@ -32,6 +34,7 @@ module prc_tb;
     CMD_RESET_RING,
     CMD_RESET_BOTH,
     CMD_SCAN_RESET,
+    CMD_POWER_UP,
     CMD_CHECK_LAYER,
     CMD_CHECK_CSI,
     CMD_LATENCY,
@@ -199,6 +202,8 @@ module prc_tb;
   int compute_resets = 0;
   int scan_clk_edges = 0;
   int scan_ring_edges = 0;
+  bit compute_left_reset = 1'b0;
+  realtime compute_left_time = 0;
 
   int ant_beats = 0;
   int compared_beats = 0;
@@ -340,6 +345,10 @@ module prc_tb;
       release_edges = 0;
     else if (release_edges < 2)
       release_edges = release_edges + 1;
+    if (compute_in_reset && release_edges == 2) begin
+      compute_left_reset = 1'b1;
+      compute_left_time = $realtime;
+    end
 
     if (!rst_n && !reset_noted) begin
       reset_noted = 1'b1;
@@ -457,7 +466,19 @@ module prc_tb;
   bit ring_in_reset = 1'b1;
   bit ring_expect_out = 1'b0;
 
+  // cycle 1 after a ring reset starts at the edge on which the station leaves reset, and after
+  // a compute reset at the first ring_clk edge later than the clk edge on which that domain
+  // leaves it
+  longint reset_base_cycle = 0;
+  string last_reset = "";
+  realtime reset_base_time = 0;
+  longint station_cycle = 0;
+  realtime station_time = 0;
+
   always @(posedge ring_clk) begin
+    longint ended_cycle;
+    bit ring_leaves;
+    bit compute_begins;
     ring_cycle = ring_cycle + 1;
     ring_in_reset = !ring_rst_n || ring_release_edges < 2;
     if (!ring_rst_n)
@@ -465,6 +486,22 @@ module prc_tb;
     else if (ring_release_edges < 2)
       ring_release_edges = ring_release_edges + 1;
 
+    ended_cycle = ring_cycle - reset_base_cycle;
+    ring_leaves = ring_in_reset && ring_release_edges == 2;
+    compute_begins = compute_left_reset && $realtime > compute_left_time;
+    if (compute_begins)
+      compute_left_reset = 1'b0;
+    if (ring_leaves || compute_begins) begin
+      reset_base_cycle = ring_cycle;
+      reset_base_time = $realtime;
+      last_reset = ring_leaves ? "ring reset" : "compute reset";
+      ended_cycle = 0;
+    end
+    if (ring_in_valid === 1'b1 && ring_in_addr[15:12] == STATION) begin
+      station_cycle = ended_cycle;
+      station_time = $realtime;
+    end
+
     if (ring_cycle > POWER_UP_RING_CYCLES / 2) begin
       if (test_mode === 1'b1)
         scan_ring_edges++;
@@ -477,8 +514,9 @@ module prc_tb;
 
   // ring master
   task automatic ring_transfer(input bit write, input bit done, input logic [15:0] address, input logic [31:0] data,
-                               output logic [50:0] result);
-    @(negedge ring_clk);
+                               output logic [50:0] result, input bit aligned = 1'b0);
+    if (!aligned)
+      @(negedge ring_clk);
     ring_in_valid = 1'b1;
     ring_in_write = write;
     ring_in_done = done;
@@ -502,11 +540,11 @@ module prc_tb;
   endtask
 
   task automatic ring_access(input bit write, input logic [11:0] register, input logic [31:0] data,
-                             output logic [31:0] read_data);
+                             output logic [31:0] read_data, input bit aligned = 1'b0);
     logic [50:0] result;
     logic [15:0] address;
     address = {STATION, register};
-    ring_transfer(write, 1'b0, address, data, result);
+    ring_transfer(write, 1'b0, address, data, result, aligned);
     if (result[50] !== 1'b1)
       fail($sformatf("%s of register %03h did not leave the ring one ring_clk later (at %s)",
                      write ? "write" : "read", register, where_now()));
@@ -535,6 +573,30 @@ module prc_tb;
       fail($sformatf("register %03h reads %08h, expected %08h (at %s)", register, read_data, value, where_now()));
   endtask
 
+  // the packet goes out on the falling edge inside the target cycle, so that the block takes it
+  // on the edge that ends that cycle
+  task automatic ring_read_at(input int target, input logic [11:0] register, input logic [31:0] value);
+    logic [31:0] read_data;
+    longint current;
+    @(negedge ring_clk);
+    if (!ring_rst_n || ring_release_edges < 2)
+      fail($sformatf("ring_read_at with the ring in reset (at %s)", where_now()));
+    while (compute_left_reset || ring_cycle - reset_base_cycle + 1 < target)
+      @(negedge ring_clk);
+    current = ring_cycle - reset_base_cycle + 1;
+    if (current > target)
+      fail($sformatf("ring_read_at %0d comes in ring_clk cycle %0d after the %s (at %s)", target, current, last_reset, where_now()));
+    ring_access(1'b0, register, '0, read_data, 1'b1);
+    if (station_cycle != target)
+      fail($sformatf("read of register %03h was taken in ring_clk cycle %0d after the %s, not %0d (at %s)",
+                     register, station_cycle, last_reset, target, where_now()));
+    $display("ring_read_at: register %03h reads %08h in ring_clk cycle %0d after the %s (cycle 1 from %0.3f ns, taken at %0.3f ns)",
+             register, read_data, station_cycle, last_reset, reset_base_time, station_time);
+    if (read_data !== value)
+      fail($sformatf("register %03h reads %08h in ring_clk cycle %0d after the %s, expected %08h (at %s)",
+                     register, read_data, target, last_reset, value, where_now()));
+  endtask
+
   task automatic ring_wait(input logic [11:0] register, input logic [31:0] mask, input logic [31:0] value);
     logic [31:0] read_data;
     for (int reads = 0; reads < RING_WAIT_READS; reads++) begin
@@ -568,7 +630,7 @@ module prc_tb;
   function automatic bit next_is_ring(input int after);
     for (int index = after + 1; index < command_count; index++)
       if (!command_used_list[index])
-        return command_kind_list[index] inside {CMD_RING_WRITE, CMD_RING_READ, CMD_RING_WAIT, CMD_APPLY};
+        return command_kind_list[index] inside {CMD_RING_WRITE, CMD_RING_READ, CMD_RING_READ_AT, CMD_RING_WAIT, CMD_APPLY};
     return 1'b0;
   endfunction
 
@@ -1044,6 +1106,22 @@ module prc_tb;
           else
             add_command(word == "ring_write" ? CMD_RING_WRITE : CMD_RING_READ, first, second, third, line_number, text);
         end
+        "ring_read_at": begin
+          fields = $sscanf(line, "%s %s %h %h", word, argument, first, second) - 1;
+          number = parse_decimal(argument);
+          third = number;
+          if (fields != 3 || number < 1)
+            fields = -1;
+          else
+            add_command(CMD_RING_READ_AT, first, second, third, line_number, text);
+        end
+        "power_up": begin
+          fields = $sscanf(line, "%s %s", word, argument) - 1;
+          if (fields != 1 || (argument != "ring" && argument != "compute"))
+            fields = -1;
+          else
+            add_command(CMD_POWER_UP, argument == "compute", second, third, line_number, text);
+        end
         "ring_wait": begin
           fields = $sscanf(line, "%s %h %h %h", word, first, second, third) - 1;
           if (fields != 3)
@@ -1108,6 +1186,8 @@ module prc_tb;
         ring_access(1'b1, command_a_list[index][11:0], command_b_list[index][31:0], read_data);
       CMD_RING_READ:
         ring_read_expect(command_a_list[index][11:0], command_b_list[index][31:0]);
+      CMD_RING_READ_AT:
+        ring_read_at(command_c_list[index], command_a_list[index][11:0], command_b_list[index][31:0]);
       CMD_RING_WAIT:
         ring_wait(command_a_list[index][11:0], command_b_list[index][31:0], command_c_list[index][31:0]);
       CMD_APPLY: begin
@@ -1136,6 +1216,8 @@ module prc_tb;
         fail($sformatf("%s must follow reset_compute, reset_both or the start of events.txt", where_now()));
       CMD_SCAN_RESET:
         fail($sformatf("%s must stand first in events.txt", where_now()));
+      CMD_POWER_UP:
+        fail($sformatf("%s must stand first in events.txt, or directly after scan_reset", where_now()));
       CMD_LATENCY:
         measure_latency(command_a_list[index]);
       CMD_WINDOW_START:
@@ -1161,10 +1243,12 @@ module prc_tb;
     string run_name;
     int seed;
     int first_event;
+    bit power_up;
+    bit early_reads;
 
     if ($value$plusargs("case_dir=%s", case_dir)) begin
     end else if ($value$plusargs("case=%s", run_name)) begin
-      case_dir = {"tests/cases/", run_name};
+      case_dir = {"build/prc_eco/src/tests/cases/", run_name};
     end else begin
       fail("no +case=RUN given");
     end
@@ -1184,7 +1268,7 @@ module prc_tb;
     $display("case %s: %0d layer beats, %0d expected beats with %0d resync marks, %0d events, clk %0d ps",
              case_dir, layer_count, expect_beats, expect_marks, command_count, period_ps);
 
-    // power-up: ring first, then the compute domain
+    // power-up: ring first, then the compute domain, unless power_up compute turns the order
     repeat (POWER_UP_RING_CYCLES)
       @(posedge ring_clk);
     if (command_count > 0 && command_kind_list[0] == CMD_SCAN_RESET) begin
@@ -1192,14 +1276,40 @@ module prc_tb;
       scan_reset(command_a_list[0] > 0 ? command_a_list[0] : 1);
       first_event = 0;
     end
-    ring_reset_release(1'b1);
-    ring_pass_through(1'b0, 1'b0, {OTHER_STATION, 12'h000}, 32'h1234_5678);
-    ring_pass_through(1'b1, 1'b1, {OTHER_STATION, 12'h004}, 32'hfedc_ba98);
+    power_up = first_event + 1 < command_count && command_kind_list[first_event + 1] == CMD_POWER_UP;
+    if (power_up) begin
+      first_event++;
+      command_used_list[first_event] = 1'b1;
+    end
 
-    while (cycle < POWER_UP_CYCLES)
-      @(posedge clk);
-    events_started = 1'b1;
-    compute_reset_release(first_event);
+    if (power_up && command_a_list[first_event][0]) begin
+      while (cycle < POWER_UP_CYCLES)
+        @(posedge clk);
+      events_started = 1'b1;
+      compute_reset_release(first_event);
+      repeat (COMPUTE_FIRST_RING_CYCLES)
+        @(posedge ring_clk);
+      ring_reset_release(!next_is_ring(first_event));
+    end else begin
+      early_reads = power_up && first_event + 1 < command_count && command_kind_list[first_event + 1] == CMD_RING_READ;
+      ring_reset_release(!early_reads);
+
+      // the ring_read lines after power_up ring run while the compute domain is still in reset
+      events_started = early_reads;
+      while (early_reads && first_event + 1 < command_count && command_kind_list[first_event + 1] == CMD_RING_READ) begin
+        first_event++;
+        command_index = first_event;
+        command_used_list[first_event] = 1'b1;
+        run_command(first_event);
+      end
+      ring_pass_through(1'b0, 1'b0, {OTHER_STATION, 12'h000}, 32'h1234_5678);
+      ring_pass_through(1'b1, 1'b1, {OTHER_STATION, 12'h004}, 32'hfedc_ba98);
+
+      while (cycle < POWER_UP_CYCLES)
+        @(posedge clk);
+      events_started = 1'b1;
+      compute_reset_release(first_event);
+    end
 
     // the layer driver starts with the first event, so that a leading layer_hold holds every beat
     layer_enabled = 1'b1;
