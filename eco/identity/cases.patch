--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -11,8 +11,8 @@
     python3 tests/cases/gen_cases.py masks      # one run
 
 The testbench takes a run as ``+case=RUN`` and reads
-``build/prc_eco/src/tests/cases/RUN/``, the patched copy of these folders,
-from the project root, or any folder given as ``+case_dir=PATH``.
+``build/prc_1500_metal/src/tests/cases/RUN/``, the patched copy of these
+folders, from the project root, or any folder given as ``+case_dir=PATH``.
 
 Runs
 ----
@@ -162,6 +162,29 @@
 count there depends on timing, and ``compute_reset`` reads them before its
 carrier slot.
 
+``ID`` is read after every kind of reset, in these runs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - reset
+     - run
+     - read of ``ID``
+   * - power-up
+     - ``config``, and every other run without a ``power_up`` line
+     - by the testbench in the first ring cycle after the ring reset, and in
+       ``config`` again once both resets have ended
+   * - ring reset alone
+     - ``ring_reset``
+     - after each ``reset_ring`` and ``reset_ring_pulse``, directly after
+       the read of ``CSI_DROPS`` in ring cycle 1
+   * - compute reset alone
+     - ``compute_reset``
+     - in ring cycle 2 after each of its two compute resets
+   * - both resets
+     - ``ring_reset``
+     - in ring cycle 2 after ``reset_both``
+
 The three power workloads share their events, their slot and their window of
 46,000 cycles, which starts with the second symbol. They differ only in the
 allocation and its layer stream, so ``idle`` and ``partial`` finish the slot
--- a/tests/cases/compute_reset/events.txt
+++ b/tests/cases/compute_reset/events.txt
@@ -158,6 +158,7 @@
 check_first_cycle_layer
 check_first_cycle_csi
 ring_read_at 1 011 00000001
+ring_read_at 2 000 50524302
 ring_read_at 20 011 00000000
 csi 0 1000b00000000000
 csi 0 13ffadef462f0d05
@@ -271,5 +272,6 @@
 wait_beats 24800
 reset_compute 20
 ring_read_at 1 010 00000002
+ring_read_at 2 000 50524302
 ring_read_at 20 010 00000000
 end
--- a/tests/cases/config/events.txt
+++ b/tests/cases/config/events.txt
@@ -58,7 +58,7 @@
 ring_read 005 00000007
 ring_read 006 00ffffff
 ring_write 000 00000000
-ring_read 000 50524301
+ring_read 000 50524302
 ring_write 020 00001234
 ring_read 020 00000000
 ring_read 00c 00000000
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -106,9 +106,11 @@
             self.do("layer_release")
 
     def status_after_reset(self, name):
-        """One counter in the first ring_clk cycle after the last reset, and
-        in the cycle by which the counts have arrived."""
+        """One counter in the first ring_clk cycle after the last reset, ID in
+        the second, and the counter again in the cycle by which the counts
+        have arrived."""
         self.read_at(1, COUNTERS[name])
+        self.read_at(2, model.ADDRESS_ID)
         self.read_at(model.STATUS_CYCLES, COUNTERS[name])
 
     def read_counters(self, settle=600, skip=()):
--- a/tests/cases/ring_reset/events.txt
+++ b/tests/cases/ring_reset/events.txt
@@ -126,7 +126,7 @@
 idle 600
 reset_ring 4
 ring_read_at 1 011 00000000
-ring_read 000 50524301
+ring_read 000 50524302
 ring_read 004 00000111
 ring_read 005 00000000
 ring_read 006 00000000
@@ -192,7 +192,7 @@
 idle 600
 reset_ring 4
 ring_read_at 1 011 00000000
-ring_read 000 50524301
+ring_read 000 50524302
 ring_read 004 00000111
 ring_read 005 00000000
 ring_read 006 00000000
@@ -203,7 +203,7 @@
 idle 600
 reset_ring_pulse 3.0
 ring_read_at 1 011 00000000
-ring_read 000 50524301
+ring_read 000 50524302
 ring_read 004 00000111
 ring_read 005 00000000
 ring_read 006 00000000
@@ -243,6 +243,7 @@
 reset_both 4
 check_first_cycle_csi
 ring_read_at 1 011 00000000
+ring_read_at 2 000 50524302
 ring_read_at 20 011 00000000
 csi 0 1020b00000000000
 csi 0 1e417e0d11dfab51
