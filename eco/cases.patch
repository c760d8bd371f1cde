--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,7 +10,8 @@
     python3 tests/cases/gen_cases.py            # every run below
     python3 tests/cases/gen_cases.py masks      # one run
 
-The testbench takes a run as ``+case=RUN`` and reads ``tests/cases/RUN/``
+The testbench takes a run as ``+case=RUN`` and reads
+``build/prc_eco/src/tests/cases/RUN/``, the patched copy of these folders,
 from the project root, or any folder given as ``+case_dir=PATH``.
 
 Runs
@@ -31,6 +32,9 @@
    * - ``idle``
      - 40
      - Power workload as ``sustained`` with allocations that give no PRB.
+       At power-up the ring is released 130 ``ring_clk`` cycles (over 1 us)
+       before the compute domain, and the five counters, in turn, read 0 in
+       every ring cycle from 1 to 20 after the compute reset.
    * - ``partial``
      - 40
      - Power workload as ``sustained`` with every third PRB at two layers.
@@ -86,15 +90,33 @@
        16-PRB word of the allocation differs from the others and sets and
        clears each bit, and a second compute reset in symbol 1, which drops
        the twelve empty symbols that remain. The run starts with a scan
-       reset.
+       reset, and the compute reset is released before the ring reset.
+       ``LAYER_SYNC_ERRORS`` is read 0 in the first ring cycle after the
+       ring reset and in cycle 20, and the other counters between them. A
+       CSI drop before the first compute reset makes ``CSI_DROPS`` read 1 in
+       the first ring cycle after it and 0 in cycle 20. After the second,
+       ``LAYER_SYNC_ERRORS`` reads 2 and then 0 in the same cycles. The
+       ring reset is released 130 ``ring_clk`` cycles (over 1 us) after the
+       compute reset, and the five counters, in turn, read 0 in every ring
+       cycle from 1 to 20 after it.
    * - ``ring_reset``
      - 20, 24
-     - Scan reset at power-up, then a ring reset in mid-traffic after one
-       apply and after two, with registers back to their defaults, the
-       outputs unchanged and ``CSI_DROPS`` read in the first ring cycle
-       after each. Last, a compute reset inside a ring reset after user 2
-       was switched to the beam search: the configuration copy comes with
-       the defaults, so a report for user 2 is taken and used by slot 45.
+     - Scan reset at power-up, and the five counters read 0 while the
+       compute domain is still in reset. A second compute reset falls in
+       ring cycle 4 after the first has ended, before the compute domain
+       has captured the counters, and lasts 48 cycles, so the
+       acknowledge of the first status request has fallen when it ends and
+       the next transfer carries no capture. The counters read 0 in ring
+       cycles 1, 2, 4, 8, 12 and 20 after it, with the layer stream held.
+       Then a ring
+       reset in mid-traffic after one apply and after two, with registers
+       back to their defaults, the outputs unchanged and ``CSI_DROPS`` read
+       0 in the first ring cycle after each and 1 in cycle 20, and the same
+       after a ring reset pulse of 3 ns between two ``ring_clk`` edges. Last, a
+       compute reset inside a ring reset after user 2 was switched to the
+       beam search: the configuration copy comes with the defaults, so a
+       report for user 2 is taken and used by slot 45. ``CSI_DROPS`` reads
+       0 in the first ring cycle after the ring reset and in cycle 20.
    * - ``config``
      - 12 to 40
      - Register access rules, then ``N_PRB`` and ``OUT_SHIFT`` applied in
@@ -222,6 +244,12 @@
        wait until the packet returns with ``done`` set.
    * - ``ring_read ADDR DATA``
      - Read register ADDR over the ring and fail unless it returns DATA.
+   * - ``ring_read_at C ADDR DATA``
+     - Read register ADDR in ``ring_clk`` cycle C (decimal) after the last
+       reset, and fail unless it returns DATA, or when that cycle has
+       already passed. Cycles are counted as for status reads (Interface and
+       behaviour, section Status reads after a reset). Consecutive lines
+       may name neighbouring cycles.
    * - ``ring_wait ADDR MASK VALUE``
      - Read ADDR until the data ANDed with MASK equals VALUE, and fail after
        200 reads.
@@ -257,6 +285,19 @@
        ``test_mode`` high for N ``ring_clk`` cycles (4 or more), send a read
        of ``ID`` that must be lost, and drop ``test_mode`` before the
        resets are released.
+   * - ``power_up ring [N]``, ``power_up compute [N]``
+     - First line, or directly after ``scan_reset``: the reset that is
+       released first at power-up. With ``ring``, the ``ring_read`` lines
+       that follow are sent before the compute reset is released, the first
+       in the first ``ring_clk`` cycle after the ring reset. With
+       ``compute``, the ring reset is released 8 ``ring_clk`` cycles after
+       the compute reset, and a ring command that follows is sent in the
+       first ``ring_clk`` cycle after it. N (decimal) sets the ``ring_clk``
+       cycles between the two releases, a minimum with ``ring``.
+   * - ``reset_compute_at C N``
+     - Assert the compute reset in ``ring_clk`` cycle C after the last reset,
+       counted as for ``ring_read_at``, for N ``clk`` cycles (both decimal),
+       and fail when that cycle has already passed.
    * - ``check_first_cycle_layer``, ``check_first_cycle_csi``
      - Directly after a reset command: offer the next layer beat, or the next
        ``csi`` beat, in the first cycle after the reset ends, and fail unless
@@ -291,6 +332,13 @@
 which wait for the swap of the waiting half. The model rejects an event order
 whose outcome these points leave open, counting with the bounds below.
 
+Status reads after a reset follow the interface document: the ring copies
+that the reset leaves (0 after a ring reset or at power-up, the counts last
+copied after a compute reset alone) in cycle 1, and the counts of the compute
+domain from cycle 20. A read between them is taken only where both agree,
+and the counts last copied only where they had settled before the reset. A
+``ring_clk`` cycle is counted as 11 to 12 ``clk`` cycles.
+
 The source check of a beam search that starts with no other search running
 or waiting is placed exactly, 1,452 cycles after the last beat of its
 sounding (Interface and behaviour, section Records). The model counts the
--- a/tests/cases/compute_reset/events.txt
+++ b/tests/cases/compute_reset/events.txt
@@ -1,5 +1,26 @@
 # generated by tests/cases/gen_cases.py from the reference model; do not edit
 scan_reset 6
+power_up compute 130
+ring_read_at 1 010 00000000
+ring_read_at 2 011 00000000
+ring_read_at 3 012 00000000
+ring_read_at 4 013 00000000
+ring_read_at 5 014 00000000
+ring_read_at 6 010 00000000
+ring_read_at 7 011 00000000
+ring_read_at 8 012 00000000
+ring_read_at 9 013 00000000
+ring_read_at 10 014 00000000
+ring_read_at 11 010 00000000
+ring_read_at 12 011 00000000
+ring_read_at 13 012 00000000
+ring_read_at 14 013 00000000
+ring_read_at 15 014 00000000
+ring_read_at 16 010 00000000
+ring_read_at 17 011 00000000
+ring_read_at 18 012 00000000
+ring_read_at 19 013 00000000
+ring_read_at 20 014 00000000
 ring_write 004 00000010
 ring_write 005 00000000
 ring_write 006 00000000
@@ -52,6 +73,11 @@
 csi 0 71c0d7caf4687529
 csi 0 d2a2e3f1e0cead7d
 csi 1 c770832a52669fb3
+csi 0 5000000000000000
+csi 0 0000000000000000
+csi 0 0000000000000000
+csi 1 0000000000000000
+idle 400
 csi 0 3031800000000000
 csi 0 0000000000000003
 csi 0 00000000c181c080
@@ -131,6 +157,8 @@
 reset_compute 20
 check_first_cycle_layer
 check_first_cycle_csi
+ring_read_at 1 011 00000001
+ring_read_at 20 011 00000000
 csi 0 1000b00000000000
 csi 0 13ffadef462f0d05
 csi 0 b117fc8bdcd3b2c7
@@ -242,4 +270,6 @@
 csi 1 000000000000000f
 wait_beats 24800
 reset_compute 20
+ring_read_at 1 010 00000002
+ring_read_at 20 010 00000000
 end
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -28,7 +28,7 @@
 class Case:
 
     def __init__(self, name, seed, n_prb, out_shift=0, source=0, lanes=8, hold_layer=False, scan_reset=0,
-                 hold_layer_at=None):
+                 hold_layer_at=None, power_up=None, power_up_gap=None, restart_at=None):
         self.name = name
         self.random = random.Random(seed)
         self.layer = []
@@ -36,6 +36,8 @@
         self.events = []
         if scan_reset:
             self.do("scan_reset", scan_reset)
+        if power_up:
+            self.power_up_reads(power_up, power_up_gap, restart_at)
         if hold_layer:
             self.do("layer_hold")
         if hold_layer_at is not None:
@@ -73,6 +75,42 @@
     def read(self, address, value=None):
         self.do("ring_read", address, value)
 
+    def read_at(self, cycle, address, value=None):
+        self.do("ring_read_at", cycle, address, value)
+
+    def power_up_reads(self, first, gap=None, restart_at=None):
+        """Status reads before any counted event. With the ring released first
+        the five counters are read while the compute domain is still in reset.
+        After the later release they are read in every ring_clk cycle up to
+        the one by which the counts have arrived. restart_at puts a second
+        compute reset in that ring_clk cycle after the first release, before
+        the compute domain has captured the counters, and the reads follow
+        it in a few cycles only. The layer stream is held meanwhile, so the
+        second reset loses no beat."""
+        if gap is None:
+            self.do("power_up", first)
+        else:
+            self.do("power_up", first, gap)
+        addresses = sorted(COUNTERS.values())
+        if first == "ring":
+            for address in addresses:
+                self.read(address)
+        cycles = range(1, model.STATUS_CYCLES + 1)
+        if restart_at is not None:
+            self.do("layer_hold")
+            self.do("reset_compute_at", restart_at, RESTART_LENGTH)
+            cycles = (1, 2, 4, 8, 12, model.STATUS_CYCLES)
+        for index, cycle in enumerate(cycles):
+            self.read_at(cycle, addresses[index % len(addresses)])
+        if restart_at is not None:
+            self.do("layer_release")
+
+    def status_after_reset(self, name):
+        """One counter in the first ring_clk cycle after the last reset, and
+        in the cycle by which the counts have arrived."""
+        self.read_at(1, COUNTERS[name])
+        self.read_at(model.STATUS_CYCLES, COUNTERS[name])
+
     def read_counters(self, settle=600, skip=()):
         self.idle(settle)
         for name, address in sorted(COUNTERS.items(), key=lambda item: item[1]):
@@ -202,6 +240,8 @@
         return "ring_write %03x %08x" % (event[1], event[2])
     if kind == "ring_read":
         return "ring_read %03x %08x" % (event[1], event[2])
+    if kind == "ring_read_at":
+        return "ring_read_at %d %03x %08x" % event[1:]
     if kind == "ring_wait":
         return "ring_wait %03x %08x %08x" % event[1:]
     if kind == "expect_cycles_per_re":
@@ -308,8 +348,8 @@
 POWER_WINDOW_CYCLES = 46000
 
 
-def power_case(name, maps, prb_masks, expect_rate=None):
-    case = Case(name, 11, POWER_PRB)
+def power_case(name, maps, prb_masks, expect_rate=None, **options):
+    case = Case(name, 11, POWER_PRB, **options)
     for user in range(4):
         case.report(user, report_payload(case.random, present=(1, 1)))
     case.allocate(1, maps, prb_masks)
@@ -331,7 +371,7 @@
 def case_idle():
     maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)]),
             model.map_word([(2, 0), (3, 1), (3, 0), (2, 1)])]
-    return power_case("idle", maps, [0] * POWER_PRB)
+    return power_case("idle", maps, [0] * POWER_PRB, power_up="ring", power_up_gap=POWER_UP_GAP)
 
 
 def case_partial():
@@ -813,12 +853,25 @@
 
 RESET_PRB = 16
 SCAN_RESET_CYCLES = 6
+# ring_clk cycles between the two releases at power-up, over 1 us
+POWER_UP_GAP = 130
+# a second compute reset after the first request has reached the ring and before the first
+# capture. It lasts until the acknowledge of that request has fallen, so the next transfer is
+# one without a capture
+RESTART_CYCLE = 4
+RESTART_LENGTH = 48
+RING_PULSE_NS = 3.0
 CARRIER_MASKS = [0x1, 0x0, 0x0, 0x2, 0x0, 0x0, 0x4, 0x0, 0x0, 0x8, 0x0, 0x0, 0xF]
 
 
 def case_compute_reset():
-    case = Case("compute_reset", 61, RESET_PRB, scan_reset=SCAN_RESET_CYCLES)
+    case = Case("compute_reset", 61, RESET_PRB, scan_reset=SCAN_RESET_CYCLES, power_up="compute",
+                power_up_gap=POWER_UP_GAP)
     standard_reports(case, range(4))
+
+    # one CSI drop, long before the reset, for the status read after it
+    case.send(model.csi_message(5, 0, [0] * 3))
+    case.idle(model.COUNTER_CYCLES)
     maps = [model.map_word([(0, 0), (0, 1), (1, 0), (1, 1)])]
     dense = [0xF] * 13 + [0] * 3
     sparse = sparse_prbs(RESET_PRB, {0: 0xF, 7: 0x3, 15: 0xC})
@@ -831,6 +884,7 @@
     case.do("reset_compute", 20)
     case.do("check_first_cycle_layer")
     case.do("check_first_cycle_csi")
+    case.status_after_reset("csi_drops")
 
     # records went with the reset; the block resynchronizes on slot 6
     standard_reports(case, range(2))
@@ -854,6 +908,7 @@
     symbol_beats = 2 * model.SUBCARRIERS * model.MAX_PRB
     case.wait_beats(case.block.total_low(post + symbol_beats + 200))
     case.do("reset_compute", 20)
+    case.status_after_reset("layer_sync_errors")
     return case
 
 
@@ -867,7 +922,7 @@
     data_symbols = sum(bin(symbols).count("1") for symbols in (0x0421, 0x2110, 0x1842, 0x0603, 0x2001))
     held_beats = 3 * model.SUBCARRIERS * data_symbols
     case = Case("ring_reset", 71, RING_PRB, out_shift=2, scan_reset=SCAN_RESET_CYCLES,
-                hold_layer_at=held_beats)
+                hold_layer_at=held_beats, power_up="ring", restart_at=RESTART_CYCLE)
     standard_reports(case, range(4))
     case.send(model.csi_message(5, 0, [0] * 3))
     maps = [model.map_word([(0, 0), (1, 0), (2, 1), (3, 0)])]
@@ -888,6 +943,9 @@
     case.allocate(43, maps, masks, 0x0603)
     case.wait_beats(case.starts[42] + 400)
     ring_reset_checks(case)
+
+    # a ring reset pulse between two ring_clk edges
+    ring_reset_checks(case, RING_PULSE_NS)
     case.allocate(44, maps, masks, 0x2001)
 
     # both resets, the compute reset inside the ring reset, so that the
@@ -899,6 +957,7 @@
     assert len(case.layer) == held_beats
     case.do("reset_both", 4)
     case.do("check_first_cycle_csi")
+    case.status_after_reset("csi_drops")
     case.report(2, report_payload(case.random))
     case.do("ring_wait", model.ADDRESS_APPLY, 1, 0)
     case.do("layer_release")
@@ -910,15 +969,19 @@
     return case
 
 
-def ring_reset_checks(case):
+def ring_reset_checks(case, pulse=None):
     case.idle(600)
-    case.do("reset_ring", 4)
-    case.read(COUNTERS["csi_drops"], 1)
+    if pulse is None:
+        case.do("reset_ring", 4)
+    else:
+        case.do("reset_ring_pulse", pulse)
+    case.read_at(1, COUNTERS["csi_drops"], 0)
     case.read(model.ADDRESS_ID, model.REGISTER_ID)
     case.read(model.ADDRESS_N_PRB, 273)
     case.read(model.ADDRESS_OUT_SHIFT, 0)
     case.read(model.ADDRESS_SOURCE, 0)
     case.read(model.ADDRESS_APPLY, 0)
+    case.read_at(model.STATUS_CYCLES, COUNTERS["csi_drops"], 1)
     case.idle(600)
     case.read(COUNTERS["csi_drops"], 1)
 
--- a/tests/cases/idle/events.txt
+++ b/tests/cases/idle/events.txt
@@ -1,4 +1,30 @@
 # generated by tests/cases/gen_cases.py from the reference model; do not edit
+power_up ring 130
+ring_read 010 00000000
+ring_read 011 00000000
+ring_read 012 00000000
+ring_read 013 00000000
+ring_read 014 00000000
+ring_read_at 1 010 00000000
+ring_read_at 2 011 00000000
+ring_read_at 3 012 00000000
+ring_read_at 4 013 00000000
+ring_read_at 5 014 00000000
+ring_read_at 6 010 00000000
+ring_read_at 7 011 00000000
+ring_read_at 8 012 00000000
+ring_read_at 9 013 00000000
+ring_read_at 10 014 00000000
+ring_read_at 11 010 00000000
+ring_read_at 12 011 00000000
+ring_read_at 13 012 00000000
+ring_read_at 14 013 00000000
+ring_read_at 15 014 00000000
+ring_read_at 16 010 00000000
+ring_read_at 17 011 00000000
+ring_read_at 18 012 00000000
+ring_read_at 19 013 00000000
+ring_read_at 20 014 00000000
 ring_write 004 00000028
 ring_write 005 00000000
 ring_write 006 00000000
--- a/tests/cases/ring_reset/events.txt
+++ b/tests/cases/ring_reset/events.txt
@@ -1,5 +1,20 @@
 # generated by tests/cases/gen_cases.py from the reference model; do not edit
 scan_reset 6
+power_up ring
+ring_read 010 00000000
+ring_read 011 00000000
+ring_read 012 00000000
+ring_read 013 00000000
+ring_read 014 00000000
+layer_hold
+reset_compute_at 4 48
+ring_read_at 1 010 00000000
+ring_read_at 2 011 00000000
+ring_read_at 4 012 00000000
+ring_read_at 8 013 00000000
+ring_read_at 12 014 00000000
+ring_read_at 20 010 00000000
+layer_release
 layer_hold_at 576
 ring_write 004 00000014
 ring_write 005 00000002
@@ -110,12 +125,13 @@
 wait_beats 400
 idle 600
 reset_ring 4
-ring_read 011 00000001
+ring_read_at 1 011 00000000
 ring_read 000 50524301
 ring_read 004 00000111
 ring_read 005 00000000
 ring_read 006 00000000
 ring_read 008 00000000
+ring_read_at 20 011 00000001
 idle 600
 ring_read 011 00000001
 csi 0 32a1800000000000
@@ -175,12 +191,24 @@
 wait_beats 13840
 idle 600
 reset_ring 4
+ring_read_at 1 011 00000000
+ring_read 000 50524301
+ring_read 004 00000111
+ring_read 005 00000000
+ring_read 006 00000000
+ring_read 008 00000000
+ring_read_at 20 011 00000001
+idle 600
 ring_read 011 00000001
+idle 600
+reset_ring_pulse 3.0
+ring_read_at 1 011 00000000
 ring_read 000 50524301
 ring_read 004 00000111
 ring_read 005 00000000
 ring_read 006 00000000
 ring_read 008 00000000
+ring_read_at 20 011 00000001
 idle 600
 ring_read 011 00000001
 csi 0 32c1800000000000
@@ -214,6 +242,8 @@
 apply
 reset_both 4
 check_first_cycle_csi
+ring_read_at 1 011 00000000
+ring_read_at 20 011 00000000
 csi 0 1020b00000000000
 csi 0 1e417e0d11dfab51
 csi 0 e0704d6c127e604a
@@ -255,7 +285,7 @@
 csi 0 0000000000000000
 csi 0 0000000000000000
 csi 1 0000000000000000
-wait_beats 44352
+wait_beats 44348
 idle 600
 wait_beats 37632
 idle 600
--- a/tests/cases/ring_reset/expect.hex
+++ b/tests/cases/ring_reset/expect.hex
@@ -1,4 +1,5 @@
 # generated by tests/cases/gen_cases.py from the reference model; do not edit
+M
 B 051 0 f8c4020c03c3ff7403bdff59fe57fc65fdaffc80ff6ffc4701b009d802ca0be1
 B 000 0 f65603550249052206effc6a02e7055df675f8e509abf26e0caefa9b057b0943
 B 000 0 0169051a00b00120fda50450fe9d0140ffe1ff3f0217fdd500b0ff49013bf939
