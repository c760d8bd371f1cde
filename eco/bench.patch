--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,7 +42,8 @@
      - meaning
    * - ``+case=RUN``
      - none
-     - read ``tests/cases/RUN/``
+     - read ``build/prc_eco/src/tests/cases/RUN/``, the patched copy of the
+       case folders
    * - ``+case_dir=DIR``
      - none
      - read the case from ``DIR`` instead
@@ -73,21 +74,63 @@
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
+``c`` is sent. A number after the order (``power_up ring 130``) sets the
+``ring_clk`` cycles from the first release to the second. With ``ring`` it is
+a minimum, because the early reads and the packets for station ``c`` run
+first. The testbench prints the time between the rising edges of ``rst_n``
+and ``ring_rst_n``.
 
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
 
+``reset_compute_at C N`` waits for the falling edge inside ``ring_clk`` cycle
+C after the last reset, counted as for ``ring_read_at`` below, and asserts
+``rst_n`` 0.3 of a period after the next rising edge of ``clk``, for N ``clk``
+cycles. It prints the time of the fall and, after a compute reset, how long
+the compute domain had been out of reset. Right after power-up this places a
+second compute reset within a status handshake, ahead of the first capture.
+
+``reset_ring_pulse T`` pulls ``ring_rst_n`` low for T ns (at most 5) from 0.3
+of a period after a rising edge of ``ring_clk``, so the pulse ends before the
+next rising edge and no edge samples the input low. The ring monitor clears
+its count of release edges on the falling edge of ``ring_rst_n``, so the
+cycles after the pulse are counted as after any ring reset. The access that
+follows is sent in the first ``ring_clk`` cycle after it, as for
+``reset_ring``. The testbench prints the times of both edges of the pulse.
+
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
+Consecutive ``ring_read_at`` lines are sent as one stream with increasing
+cycles, one packet in each cycle named and none between, so reads can fall in
+neighbouring cycles. Every other ring command waits for its answer before the
+next is sent, which puts three cycles between them.
+
 A leading ``scan_reset`` raises ``test_mode`` after the sixth ``ring_clk``
 edge of power-up, while both resets are still low and ``scan_en`` is low. The
 read of ``ID`` that it sends after two ``ring_clk`` edges must be lost.
@@ -144,6 +187,11 @@
        ``done`` set, ``write`` and ``addr`` unchanged, and a write's data
        unchanged
      - every ring command
+   * - the block takes the read in the ``ring_clk`` cycle named, counted
+       from the last reset
+     - ``ring_read_at``
+   * - ``reset_compute_at`` comes no later than the ``ring_clk`` cycle named
+     - ``reset_compute_at``
    * - no beat arrives at a resync mark without a compute reset, and every
        mark is used by the end of the run
      - each transfer, and at ``end``
@@ -222,8 +270,8 @@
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
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -9,6 +9,8 @@
   localparam int GRACE_CYCLES = 8;
   localparam int POWER_UP_RING_CYCLES = 6;
   localparam int POWER_UP_CYCLES = 40;
+  localparam int COMPUTE_FIRST_RING_CYCLES = 8;
+  localparam int RING_PULSE_MAX_HUNDREDTHS = 500;
   localparam int SCAN_RESET_MIN_CYCLES = 4;
   localparam int QUIET_CYCLES = 64;
   localparam int TAIL_CYCLES = 200;
@@ -21,6 +23,7 @@
     CMD_WAIT_BEATS,
     CMD_RING_WRITE,
     CMD_RING_READ,
+    CMD_RING_READ_AT,
     CMD_RING_WAIT,
     CMD_APPLY,
     CMD_ANT_READY,
@@ -31,7 +34,10 @@
     CMD_RESET_COMPUTE,
     CMD_RESET_RING,
     CMD_RESET_BOTH,
+    CMD_RESET_COMPUTE_AT,
+    CMD_RESET_RING_PULSE,
     CMD_SCAN_RESET,
+    CMD_POWER_UP,
     CMD_CHECK_LAYER,
     CMD_CHECK_CSI,
     CMD_LATENCY,
@@ -199,6 +205,8 @@
   int compute_resets = 0;
   int scan_clk_edges = 0;
   int scan_ring_edges = 0;
+  bit compute_left_reset = 1'b0;
+  realtime compute_left_time = 0;
 
   int ant_beats = 0;
   int compared_beats = 0;
@@ -340,6 +348,10 @@
       release_edges = 0;
     else if (release_edges < 2)
       release_edges = release_edges + 1;
+    if (compute_in_reset && release_edges == 2) begin
+      compute_left_reset = 1'b1;
+      compute_left_time = $realtime;
+    end
 
     if (!rst_n && !reset_noted) begin
       reset_noted = 1'b1;
@@ -457,7 +469,30 @@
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
+  // a ring reset pulse can fall between two rising edges
+  always @(negedge ring_rst_n)
+    ring_release_edges = 0;
+
+  realtime rst_n_rise = 0;
+  realtime ring_rst_n_rise = 0;
+  always @(posedge rst_n)
+    rst_n_rise = $realtime;
+  always @(posedge ring_rst_n)
+    ring_rst_n_rise = $realtime;
+
   always @(posedge ring_clk) begin
+    longint ended_cycle;
+    bit ring_leaves;
+    bit compute_begins;
     ring_cycle = ring_cycle + 1;
     ring_in_reset = !ring_rst_n || ring_release_edges < 2;
     if (!ring_rst_n)
@@ -465,6 +500,22 @@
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
@@ -477,8 +528,9 @@
 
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
@@ -502,11 +554,11 @@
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
@@ -535,6 +587,73 @@
       fail($sformatf("register %03h reads %08h, expected %08h (at %s)", register, read_data, value, where_now()));
   endtask
 
+  // consecutive ring_read_at lines go out as one stream, so that reads can fall in neighbouring
+  // cycles. a packet is driven on the falling edge inside its cycle, the block takes it on the
+  // edge that ends that cycle and answers on the next
+  task automatic ring_read_at(input int first, input int last);
+    logic [50:0] result;
+    logic [15:0] address;
+    longint current;
+    int next;
+    int sent;
+    int answering;
+    longint answer_cycle;
+    realtime answer_time;
+
+    @(negedge ring_clk);
+    if (!ring_rst_n || ring_release_edges < 2)
+      fail($sformatf("ring_read_at with the ring in reset (at %s)", where_now()));
+    while (compute_left_reset)
+      @(negedge ring_clk);
+
+    next = first;
+    answering = -1;
+    while (next <= last || answering >= 0) begin
+      current = ring_cycle - reset_base_cycle + 1;
+      if (next <= last && current > command_c_list[next])
+        fail($sformatf("ring_read_at %0d comes in ring_clk cycle %0d after the %s (at events.txt line %0d)",
+                       command_c_list[next], current, last_reset, command_line_list[next]));
+      sent = -1;
+      if (next <= last && current == command_c_list[next]) begin
+        sent = next;
+        next++;
+      end
+      ring_in_valid = sent >= 0;
+      ring_in_write = 1'b0;
+      ring_in_done = 1'b0;
+      ring_in_addr = sent >= 0 ? {STATION, command_a_list[sent][11:0]} : '0;
+      ring_in_data = '0;
+      ring_expect_out = answering >= 0;
+
+      @(posedge ring_clk);
+      result = {ring_out_valid, ring_out_write, ring_out_done, ring_out_addr, ring_out_data};
+      if (answering >= 0) begin
+        address = {STATION, command_a_list[answering][11:0]};
+        if (result[50] !== 1'b1 || result[49] !== 1'b0 || result[48] !== 1'b1 || result[47:32] !== address)
+          fail($sformatf("read of register %03h came back as valid %b write %b done %b addr %04h (at events.txt line %0d)",
+                         address[11:0], result[50], result[49], result[48], result[47:32], command_line_list[answering]));
+        if (answer_cycle != command_c_list[answering])
+          fail($sformatf("read of register %03h was taken in ring_clk cycle %0d after the %s, not %0d (at events.txt line %0d)",
+                         address[11:0], answer_cycle, last_reset, command_c_list[answering], command_line_list[answering]));
+        $display("ring_read_at: register %03h reads %08h in ring_clk cycle %0d after the %s (cycle 1 from %0.3f ns, taken at %0.3f ns)",
+                 address[11:0], result[31:0], answer_cycle, last_reset, reset_base_time, answer_time);
+        if (result[31:0] !== command_b_list[answering][31:0])
+          fail($sformatf("register %03h reads %08h in ring_clk cycle %0d after the %s, expected %08h (at events.txt line %0d)",
+                         address[11:0], result[31:0], answer_cycle, last_reset, command_b_list[answering][31:0],
+                         command_line_list[answering]));
+        progress++;
+      end
+      answering = sent;
+
+      @(negedge ring_clk);
+      answer_cycle = station_cycle;
+      answer_time = station_time;
+    end
+    ring_in_valid = 1'b0;
+    ring_in_addr = '0;
+    ring_expect_out = 1'b0;
+  endtask
+
   task automatic ring_wait(input logic [11:0] register, input logic [31:0] mask, input logic [31:0] value);
     logic [31:0] read_data;
     for (int reads = 0; reads < RING_WAIT_READS; reads++) begin
@@ -568,7 +687,7 @@
   function automatic bit next_is_ring(input int after);
     for (int index = after + 1; index < command_count; index++)
       if (!command_used_list[index])
-        return command_kind_list[index] inside {CMD_RING_WRITE, CMD_RING_READ, CMD_RING_WAIT, CMD_APPLY};
+        return command_kind_list[index] inside {CMD_RING_WRITE, CMD_RING_READ, CMD_RING_READ_AT, CMD_RING_WAIT, CMD_APPLY};
     return 1'b0;
   endfunction
 
@@ -682,6 +801,50 @@
     ring_reset_release(!next_is_ring(command_index));
   endtask
 
+  // the compute reset falls on the first clk edge after the middle of the ring_clk cycle named,
+  // counted as ring_read_at counts
+  task automatic reset_compute_at(input int target, input int cycles);
+    longint current;
+    realtime base_time;
+    string base_reset;
+    @(negedge ring_clk);
+    while (compute_left_reset || ring_cycle - reset_base_cycle + 1 < target)
+      @(negedge ring_clk);
+    current = ring_cycle - reset_base_cycle + 1;
+    if (current > target)
+      fail($sformatf("reset_compute_at %0d comes in ring_clk cycle %0d after the %s (at %s)", target, current, last_reset, where_now()));
+    base_time = reset_base_time;
+    base_reset = last_reset;
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    if (base_reset == "compute reset")
+      $display("reset_compute_at: rst_n falls at %0.3f ns in ring_clk cycle %0d after the compute reset (cycle 1 from %0.3f ns), %0.3f ns after the compute domain left reset",
+               $realtime, target, base_time, $realtime - compute_left_time);
+    else
+      $display("reset_compute_at: rst_n falls at %0.3f ns in ring_clk cycle %0d after the %s (cycle 1 from %0.3f ns)",
+               $realtime, target, base_reset, base_time);
+    repeat (cycles)
+      @(posedge clk);
+    compute_reset_release(command_index);
+  endtask
+
+  // the pulse lies between two rising edges of ring_clk, so the ring reset input is high at
+  // every edge and only the asynchronous clears see it
+  task automatic reset_ring_pulse(input int hundredths);
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS * 0.3);
+    ring_rst_n = 1'b0;
+    #(hundredths / 100.0);
+    ring_rst_n = 1'b1;
+    $display("reset_ring_pulse: ring_rst_n low from %0.3f to %0.3f ns",
+             $realtime - hundredths / 100.0, $realtime);
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    if (!next_is_ring(command_index))
+      ring_read_expect(12'h000, ID_VALUE);
+  endtask
+
   // the compute domain leaves reset while the ring is still in it, so that its request for the
   // configuration copy waits for the ring
   task automatic reset_both(input int cycles);
@@ -1044,6 +1207,43 @@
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
+          number = 0;
+          if ($sscanf(line, "%s %s %s", word, argument, text_last) == 3)
+            number = parse_decimal(text_last);
+          fields = $sscanf(line, "%s %s", word, argument) - 1;
+          if (fields != 1 || number < 0 || (argument != "ring" && argument != "compute"))
+            fields = -1;
+          else
+            add_command(CMD_POWER_UP, argument == "compute", number, third, line_number, text);
+        end
+        "reset_compute_at": begin
+          fields = $sscanf(line, "%s %s %s", word, argument, text_last) - 1;
+          number = parse_decimal(argument);
+          first = number;
+          second = parse_decimal(text_last);
+          if (fields != 2 || number < 1 || second < 1)
+            fields = -1;
+          else
+            add_command(CMD_RESET_COMPUTE_AT, first, second, third, line_number, text);
+        end
+        "reset_ring_pulse": begin
+          fields = $sscanf(line, "%s %s", word, argument) - 1;
+          number = parse_hundredths(argument);
+          if (fields != 1 || number < 1 || number > RING_PULSE_MAX_HUNDREDTHS)
+            fields = -1;
+          else
+            add_command(CMD_RESET_RING_PULSE, number, second, third, line_number, text);
+        end
         "ring_wait": begin
           fields = $sscanf(line, "%s %h %h %h", word, first, second, third) - 1;
           if (fields != 3)
@@ -1088,6 +1288,7 @@
   // event interpreter
   task automatic run_command(input int index);
     int kind;
+    int last;
     logic [31:0] read_data;
     kind = command_kind_list[index];
     case (kind)
@@ -1108,6 +1309,14 @@
         ring_access(1'b1, command_a_list[index][11:0], command_b_list[index][31:0], read_data);
       CMD_RING_READ:
         ring_read_expect(command_a_list[index][11:0], command_b_list[index][31:0]);
+      CMD_RING_READ_AT: begin
+        last = index;
+        while (last + 1 < command_count && command_kind_list[last + 1] == CMD_RING_READ_AT) begin
+          last++;
+          command_used_list[last] = 1'b1;
+        end
+        ring_read_at(index, last);
+      end
       CMD_RING_WAIT:
         ring_wait(command_a_list[index][11:0], command_b_list[index][31:0], command_c_list[index][31:0]);
       CMD_APPLY: begin
@@ -1132,10 +1341,16 @@
         reset_ring(command_a_list[index] > 0 ? command_a_list[index] : 1);
       CMD_RESET_BOTH:
         reset_both(command_a_list[index] > 0 ? command_a_list[index] : 1);
+      CMD_RESET_COMPUTE_AT:
+        reset_compute_at(int'(command_a_list[index]), int'(command_b_list[index]));
+      CMD_RESET_RING_PULSE:
+        reset_ring_pulse(int'(command_a_list[index]));
       CMD_CHECK_LAYER, CMD_CHECK_CSI:
         fail($sformatf("%s must follow reset_compute, reset_both or the start of events.txt", where_now()));
       CMD_SCAN_RESET:
         fail($sformatf("%s must stand first in events.txt", where_now()));
+      CMD_POWER_UP:
+        fail($sformatf("%s must stand first in events.txt, or directly after scan_reset", where_now()));
       CMD_LATENCY:
         measure_latency(command_a_list[index]);
       CMD_WINDOW_START:
@@ -1161,10 +1376,14 @@
     string run_name;
     int seed;
     int first_event;
+    bit power_up;
+    bit early_reads;
+    int gap;
+    longint ring_release_cycle;
 
     if ($value$plusargs("case_dir=%s", case_dir)) begin
     end else if ($value$plusargs("case=%s", run_name)) begin
-      case_dir = {"tests/cases/", run_name};
+      case_dir = {"build/prc_eco/src/tests/cases/", run_name};
     end else begin
       fail("no +case=RUN given");
     end
@@ -1184,7 +1403,7 @@
     $display("case %s: %0d layer beats, %0d expected beats with %0d resync marks, %0d events, clk %0d ps",
              case_dir, layer_count, expect_beats, expect_marks, command_count, period_ps);
 
-    // power-up: ring first, then the compute domain
+    // power-up: ring first, then the compute domain, unless power_up compute turns the order
     repeat (POWER_UP_RING_CYCLES)
       @(posedge ring_clk);
     if (command_count > 0 && command_kind_list[0] == CMD_SCAN_RESET) begin
@@ -1192,14 +1411,47 @@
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
+    gap = power_up ? command_b_list[first_event] : 0;
+    if (power_up && command_a_list[first_event][0]) begin
+      while (cycle < POWER_UP_CYCLES)
+        @(posedge clk);
+      events_started = 1'b1;
+      compute_reset_release(first_event);
+      repeat (gap > 0 ? gap : COMPUTE_FIRST_RING_CYCLES)
+        @(posedge ring_clk);
+      ring_reset_release(!next_is_ring(first_event));
+      $display("power-up: ring_rst_n rises %0.3f ns after rst_n", ring_rst_n_rise - rst_n_rise);
+    end else begin
+      early_reads = power_up && first_event + 1 < command_count && command_kind_list[first_event + 1] == CMD_RING_READ;
+      ring_reset_release(!early_reads);
+      ring_release_cycle = ring_cycle;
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
+      while (ring_cycle - ring_release_cycle < gap)
+        @(posedge ring_clk);
+      while (cycle < POWER_UP_CYCLES)
+        @(posedge clk);
+      events_started = 1'b1;
+      compute_reset_release(first_event);
+      if (power_up)
+        $display("power-up: rst_n rises %0.3f ns after ring_rst_n", rst_n_rise - ring_rst_n_rise);
+    end
 
     // the layer driver starts with the first event, so that a leading layer_hold holds every beat
     layer_enabled = 1'b1;
