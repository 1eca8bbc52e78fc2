--- a/model/txdfe_model.py
+++ b/model/txdfe_model.py
@@ -200,10 +200,14 @@
 
 
 # REGISTER MAP
+# CONFIG[11:8] holds the metal revision: 1 from release 1.3.
+METAL_REV = 1
+
+
 def _register_map():
     registers = {
         "ID": (0x000, "RO", 0x54584446),
-        "CONFIG": (0x004, "RO", CFR_TAPS),
+        "CONFIG": (0x004, "RO", METAL_REV << 8 | CFR_TAPS),
         "STATUS": (0x008, "RO/W1C", 0),
         "IRQ_ENABLE": (0x00C, "RW", 0),
         "COMMIT": (0x010, "W/RO", 0),
@@ -228,7 +232,7 @@
 def _field_masks():
     masks = {
         "ID": 0xFFFFFFFF,
-        "CONFIG": 0xFF,
+        "CONFIG": 0xFFF,
         "STATUS": 0x1F,
         "IRQ_ENABLE": 0x1E,
         "COMMIT": 0x1,
