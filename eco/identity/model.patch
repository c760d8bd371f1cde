--- a/model/prc_model.py
+++ b/model/prc_model.py
@@ -392,7 +392,7 @@
 
 # block model
 
-REGISTER_ID = 0x50524301
+REGISTER_ID = 0x50524302
 ADDRESS_ID = 0x000
 ADDRESS_N_PRB = 0x004
 ADDRESS_OUT_SHIFT = 0x005
--- a/model/test_prc_model.py
+++ b/model/test_prc_model.py
@@ -532,7 +532,7 @@
         self.assertEqual(block.ring_value(m.ADDRESS_N_PRB), 300)
         self.assertEqual(m.active_prbs(300), 273)
         self.assertEqual(m.active_prbs(0), 273)
-        self.assertEqual(block.ring_value(m.ADDRESS_ID), m.REGISTER_ID)
+        self.assertEqual(block.ring_value(m.ADDRESS_ID), 0x50524302)
         self.assertEqual(block.ring_value(0x00C), 0)
         block.feed(("reset_ring", 4))
         self.assertEqual(block.ring_value(m.ADDRESS_N_PRB), 273)
