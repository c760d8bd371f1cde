--- a/model/prc_model.py
+++ b/model/prc_model.py
@@ -430,7 +430,7 @@
     "apply": 3000, "ant_ready": 1, "layer_rate": 1, "layer_hold": 1,
     "layer_release": 1, "window_start": 1, "window_end": 1,
     "expect_cycles_per_re": 0, "check_first_cycle_layer": 0,
-    "check_first_cycle_csi": 0, "scan_reset": 0, "end": 0,
+    "check_first_cycle_csi": 0, "scan_reset": 0, "power_up": 0, "end": 0,
 }
 UNBOUNDED = 1 << 40
 
@@ -439,6 +439,13 @@
 # search runs or waits. Contention on the record writes only makes it later.
 SEARCH_CHECK_CYCLES = 1452
 
+# Figures of the interface for status reads after a reset: they return the
+# ring copies that the reset leaves in ring_clk cycle 1, and the counts of the
+# compute domain from cycle 20 on. A ring_clk cycle lasts 11 to 12 clk cycles.
+STATUS_CYCLES = 20
+RING_CYCLE_LOW = 11
+RING_CYCLE_HIGH = 12
+
 
 class TimingError(Exception):
     """The outcome of the event order depends on timing the model does not fix."""
@@ -585,6 +592,9 @@
         self.base_high = 0
         self.layer_position = 0
         self.counter_time = -UNBOUNDED
+        self.status_copy = dict((name, 0) for name in COUNTER_NAMES)
+        self.status_reset = 0
+        self.status_cycle = None
         self.ant_ready = 100
         self.layer_rate = 100
         self.layer_held = False
@@ -1056,7 +1066,9 @@
         elif address == ADDRESS_APPLY:
             self._apply()
 
-    def ring_value(self, address):
+    def ring_value(self, address, cycle=None):
+        """Value of a register read. cycle is the ring_clk cycle after the
+        last reset in which the read is taken, where the testbench fixes it."""
         if address == ADDRESS_ID:
             return REGISTER_ID
         if address == ADDRESS_N_PRB:
@@ -1066,11 +1078,32 @@
         if address == ADDRESS_SOURCE:
             return self.registers.source
         if address in COUNTER_ADDRESSES:
-            return self._counter_value(COUNTER_ADDRESSES[address])
+            return self._status_value(COUNTER_ADDRESSES[address], cycle)
         return 0
 
-    def _counter_value(self, name):
-        if self.now - self.counter_time < COUNTER_CYCLES:
+    def _status_value(self, name, cycle):
+        least = cycle
+        if least is None:
+            least = 1 + (self.now - self.status_reset) // RING_CYCLE_HIGH
+        if least >= STATUS_CYCLES:
+            return self._counter_value(name, arrived=True)
+        copy = self.status_copy[name]
+        if cycle == 1:
+            if copy is None:
+                raise TimingError("the counts last copied before the reset are not known")
+            return copy
+        try:
+            value = self._counter_value(name)
+        except TimingError:
+            value = None
+        if value is None or value != copy:
+            raise TimingError("status read before the counts have surely arrived after a reset")
+        return value
+
+    def _counter_value(self, name, arrived=False):
+        # counts taken after a reset hold every event before it
+        settled = arrived and self.counter_time < self.status_reset
+        if self.now - self.counter_time < COUNTER_CYCLES and not settled:
             raise TimingError("counter read too soon after a counted event")
         if name == "late_allocations" and (self.late_uncertain or self.possible_stops - self.stops):
             raise TimingError("late allocations depend on timing here")
@@ -1090,6 +1123,18 @@
             return 0
         return slot.re_layer_position[(count - slot.first_beat - 1) // 2]
 
+    def _status_reset(self, cleared):
+        """The ring copies at a reset, before the counts of the compute domain
+        arrive: cleared by a ring reset, else the counts last copied."""
+        if cleared:
+            self.status_copy = dict((name, 0) for name in COUNTER_NAMES)
+            return
+        for name in COUNTER_NAMES:
+            try:
+                self.status_copy[name] = self._status_value(name, None)
+            except TimingError:
+                self.status_copy[name] = None
+
     def _reset_compute(self):
         high = self._high()
         if self._pending() and high + 64 >= self._materialized_end():
@@ -1104,7 +1149,6 @@
         self.base_high += min(high, self._materialized_end()) + RESET_SLACK_BEATS
         self.lines.append(("M",))
         self._reset_compute_state()
-        self.counter_time = self.now
 
     def _reset_ring(self):
         self.registers = Config()
@@ -1117,6 +1161,8 @@
         ring_read."""
         kind = event[0]
         resolved = event
+        cycle = self.status_cycle
+        self.status_cycle = None
         if kind == "csi":
             self._advance(EVENT_CYCLES[kind])
             self._csi(event[1], event[2])
@@ -1137,23 +1183,62 @@
             self._ring_write(event[1], event[2])
         elif kind == "ring_read":
             self._advance(EVENT_CYCLES[kind], 20)
-            value = self.ring_value(event[1])
+            value = self.ring_value(event[1], cycle)
             if len(event) > 2 and event[2] is not None and event[2] != value:
                 raise ValueError("ring_read %03x expects %08x, the model gives %08x" % (event[1], event[2], value))
             resolved = ("ring_read", event[1], value)
+        elif kind == "ring_read_at":
+            cycle, address = event[1], event[2]
+            least = max(20, self.status_reset + RING_CYCLE_LOW * (cycle + 1) - self.now)
+            self._advance(max(RING_CYCLE_HIGH * (cycle + 3), least), least)
+            value = self.ring_value(address, cycle)
+            if len(event) > 3 and event[3] is not None and event[3] != value:
+                raise ValueError("ring_read_at %d %03x expects %08x, the model gives %08x" % (cycle, address, event[3], value))
+            resolved = ("ring_read_at", cycle, address, value)
         elif kind == "apply":
             self._apply()
             self._advance(EVENT_CYCLES[kind], 40)
         elif kind == "reset_compute":
+            self._status_reset(False)
             self._reset_compute()
             self._advance(event[1] + 4, event[1])
+            self.status_reset = self.now
         elif kind == "reset_ring":
+            self._status_reset(True)
             self._reset_ring()
             self._advance(12 * event[1] + 24, 11 * event[1])
+            self.status_reset = self.now
+            self.status_cycle = 1
+        elif kind == "reset_compute_at":
+            # asserted in ring_clk cycle event[1] after the last reset
+            least = max(0, self.status_reset + RING_CYCLE_LOW * (event[1] - 1) - self.now)
+            self._advance(max(RING_CYCLE_HIGH * (event[1] + 1), least), least)
+            self._status_reset(False)
+            self._reset_compute()
+            self._advance(event[2] + 4, event[2])
+            self.status_reset = self.now
+        elif kind == "reset_ring_pulse":
+            # released before the next ring_clk edge, then two edges of the synchronizer
+            self._status_reset(True)
+            self._reset_ring()
+            self._advance(3 * RING_CYCLE_HIGH, 2 * RING_CYCLE_LOW)
+            self.status_reset = self.now
+            self.status_cycle = 1
         elif kind == "reset_both":
+            self._status_reset(True)
             self._reset_ring()
             self._reset_compute()
             self._advance(24 * event[1] + 48, 22 * event[1])
+            self.status_reset = self.now
+            self.status_cycle = 1
+        elif kind == "power_up":
+            if any(earlier[0] != "scan_reset" for earlier in self.resolved):
+                raise ValueError("power_up must come first, or after scan_reset")
+            if event[1] not in ("ring", "compute"):
+                raise ValueError("power_up takes ring or compute, not %s" % event[1])
+            if len(event) > 2 and event[2] < 0:
+                raise ValueError("power_up takes a gap of 0 or more ring_clk cycles")
+            self.status_cycle = 1 if event[1] == "compute" else None
         elif kind == "latency":
             self._advance(UNBOUNDED, 64)
         elif kind == "ant_ready":
@@ -1198,12 +1283,16 @@
 
     Events are tuples named as the testbench's commands, with integers:
     ("csi", tlast, data), ("idle", cycles), ("wait_beats", beats),
-    ("ring_write", address, data), ("ring_read", address) whose value the
-    model fills in, ("apply",), ("reset_compute", cycles),
-    ("reset_ring", cycles), ("reset_both", ring_cycles), ("latency", cycles), ("ant_ready", percent),
+    ("ring_write", address, data), ("ring_read", address) and
+    ("ring_read_at", cycle, address) whose value the model fills in,
+    ("apply",), ("reset_compute", cycles),
+    ("reset_ring", cycles), ("reset_both", ring_cycles),
+    ("reset_compute_at", ring_cycle, cycles), ("reset_ring_pulse", ns),
+    ("latency", cycles), ("ant_ready", percent),
     ("layer_rate", percent), ("layer_hold",), ("layer_hold_at", beat),
-    ("layer_release",), ("scan_reset", ring_cycles), which only the
-    power-up sees, and ("end",). The configuration before the first allocation is given by
+    ("layer_release",), ("scan_reset", ring_cycles) and ("power_up", first)
+    or ("power_up", first, ring_cycles),
+    which only the power-up sees, and ("end",). The configuration before the first allocation is given by
     ring writes and an apply, as on the ring."""
     block = Block(layer_beats, lanes)
     for event in events:
--- a/model/test_prc_model.py
+++ b/model/test_prc_model.py
@@ -538,5 +538,110 @@
         self.assertEqual(block.ring_value(m.ADDRESS_N_PRB), 273)
 
 
+
+class StatusReads(unittest.TestCase):
+
+    def dropped(self):
+        """A run whose CSI_DROPS has read 1 for long enough to be copied."""
+        run = BlockRun()
+        run.csi(m.csi_message(5, 0, [0] * 3))
+        run.block.feed(("idle", m.COUNTER_CYCLES))
+        self.assertEqual(run.block.ring_value(0x011), 1)
+        return run
+
+    def read_at(self, run, cycle, address=0x011):
+        return run.block.feed(("ring_read_at", cycle, address))[3]
+
+    def test_zero_at_power_up(self):
+        for first in ("ring", "compute"):
+            block = m.Block([])
+            block.feed(("scan_reset", 6))
+            block.feed(("power_up", first))
+            for address in sorted(m.COUNTER_ADDRESSES):
+                self.assertEqual(block.feed(("ring_read", address))[2], 0)
+            self.assertEqual(block.feed(("ring_read_at", 1, 0x010))[3], 0)
+            self.assertEqual(block.feed(("ring_read_at", 20, 0x010))[3], 0)
+
+    def test_power_up_comes_first(self):
+        block = m.Block([])
+        block.feed(("ring_write", m.ADDRESS_N_PRB, 20))
+        with self.assertRaises(ValueError):
+            block.feed(("power_up", "ring"))
+
+    def test_ring_reset_clears_the_copies(self):
+        run = self.dropped()
+        run.block.feed(("reset_ring", 4))
+        self.assertEqual(run.block.feed(("ring_read", 0x011))[2], 0)
+        self.assertEqual(self.read_at(run, 4, 0x010), 0)
+        with self.assertRaises(m.TimingError):
+            self.read_at(run, 7)
+        self.assertEqual(self.read_at(run, 20), 1)
+        self.assertEqual(run.block.feed(("ring_read", 0x011))[2], 1)
+
+    def test_cycle_of_a_plain_read(self):
+        run = self.dropped()
+        run.block.feed(("reset_ring", 4))
+        self.assertEqual(self.read_at(run, 1), 0)
+        run = self.dropped()
+        run.block.feed(("reset_ring", 4))
+        run.block.feed(("ring_write", m.ADDRESS_N_PRB, 2))
+        with self.assertRaises(m.TimingError):
+            run.block.feed(("ring_read", 0x011))
+
+    def test_compute_reset_keeps_the_copies(self):
+        run = self.dropped()
+        run.block.feed(("reset_compute", 20))
+        self.assertEqual(self.read_at(run, 1), 1)
+        with self.assertRaises(m.TimingError):
+            self.read_at(run, 10)
+        self.assertEqual(self.read_at(run, 20), 0)
+        run = self.dropped()
+        run.block.feed(("reset_compute", 20))
+        with self.assertRaises(m.TimingError):
+            run.block.feed(("ring_read", 0x011))
+        run.block.feed(("idle", m.COUNTER_CYCLES))
+        self.assertEqual(run.block.feed(("ring_read", 0x011))[2], 0)
+
+    def test_zero_counts_after_compute_reset_need_no_wait(self):
+        run = BlockRun()
+        run.block.feed(("reset_compute", 20))
+        self.assertEqual(run.block.feed(("ring_read", 0x011))[2], 0)
+
+    def test_both_resets(self):
+        run = self.dropped()
+        run.block.feed(("reset_both", 4))
+        self.assertEqual(self.read_at(run, 1), 0)
+        self.assertEqual(self.read_at(run, 5), 0)
+        self.assertEqual(self.read_at(run, 20), 0)
+
+    def test_counts_not_yet_copied_at_the_reset(self):
+        run = BlockRun()
+        run.csi(m.csi_message(5, 0, [0] * 3))
+        run.block.feed(("reset_compute", 20))
+        with self.assertRaises(m.TimingError):
+            self.read_at(run, 1)
+        self.assertEqual(self.read_at(run, 20), 0)
+
+    def test_ring_reset_pulse(self):
+        run = self.dropped()
+        run.block.feed(("reset_ring_pulse", 3.0))
+        self.assertEqual(self.read_at(run, 1), 0)
+        self.assertEqual(self.read_at(run, 20), 1)
+
+    def test_second_compute_reset_at_power_up(self):
+        block = m.Block([])
+        block.feed(("power_up", "ring", 130))
+        block.feed(("reset_compute_at", 4, 48))
+        for cycle in (1, 2, 4, 8, 12, 20):
+            self.assertEqual(block.feed(("ring_read_at", cycle, 0x010))[3], 0)
+
+    def test_event_after_a_ring_reset(self):
+        run = self.dropped()
+        run.block.feed(("reset_ring", 4))
+        run.csi(m.csi_message(5, 0, [0] * 3))
+        with self.assertRaises(m.TimingError):
+            self.read_at(run, 20)
+
+
 if __name__ == "__main__":
     unittest.main()
