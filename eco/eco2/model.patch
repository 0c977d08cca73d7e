diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -315,8 +315,31 @@
     egress.reset()
     register.write(0x3C)
     octets += [egress.octet(0)]
-    if octets != [0xFF, 0xFF, 0xD5, 0xD5, 0xD5, coded.octets[6], 0xFF]:
+    if octets != [0xFF, 0xFF, 0x1D5, 0xD5, 0xD5, coded.octets[6], 0xFF]:
         raise SystemExit(f"model check: octet table gave {octets}")
+
+    # Gap table: 8'hFF with gap_fill clear, the frame copy with it set, whose change waits for the
+    # frame start, and 8'hFF from a core reset until the first frame starts
+    register = model.IdleCode()
+    egress = model.Egress()
+    gaps = [register.read(), egress.gap(register)]
+    register.write(0x0137)
+    gaps += [register.read(), egress.gap(register)]
+    egress.start_frame(register)
+    gaps += [egress.gap(register)]
+    register.write(0xFE4B)
+    gaps += [register.read(), egress.gap(register)]
+    register.write(0x014B)
+    gaps += [egress.gap(register)]
+    egress.start_frame(register)
+    gaps += [egress.gap(register)]
+    register.reset()
+    egress.reset()
+    gaps += [register.read()]
+    register.write(0x0161)
+    gaps += [egress.gap(register)]
+    if gaps != [0xFF, 0xFF, 0x137, 0xFF, 0x37, 0x4B, 0xFF, 0x37, 0x4B, 0xFF, 0xFF]:
+        raise SystemExit(f"model check: gap table gave {[f'{value:x}' for value in gaps]}")
     print("model check passed")
 
 
diff -ru a/model/tsi_model.py b/model/tsi_model.py
--- a/model/tsi_model.py
+++ b/model/tsi_model.py
@@ -153,26 +153,30 @@
 
 
 class IdleCode:
-    """IDLE_CODE register: the code in bits 7:0, bits 15:8 read as 0, set to 8'hFF by the core reset.
+    """IDLE_CODE register: the code in bits 7:0 and gap_fill in bit 8, bits 15:9 read as 0. The core
+    reset sets the code to 8'hFF and clears gap_fill.
 
-    A table clear leaves it as it is.
+    A table clear and the ring reset leave both as they are.
     """
 
     def __init__(self):
         self.code = IDLE
+        self.gap_fill = 0
 
     def reset(self):
         self.code = IDLE
+        self.gap_fill = 0
 
     def write(self, data):
         self.code = data & 0xFF
+        self.gap_fill = data >> 8 & 1
 
     def read(self):
-        return self.code
+        return self.gap_fill << 8 | self.code
 
 
 class Egress:
-    """Output octets of release 1.2, with the frame copy of IDLE_CODE.
+    """Output octets of release 1.2, with the frame copy of IDLE_CODE, and the gaps of release 1.4.
 
     The copy is taken at the start of each output frame and holds 8'hFF from the core reset until
     the first one. A page is cleared with the copy of the frame that sends it, and scattered and
@@ -188,7 +192,7 @@
         self.started = False
 
     def start_frame(self, register):
-        self.copy = register.read()
+        self.copy = register.code
         self.started = True
         return self.copy
 
@@ -201,3 +205,8 @@
         if not sent or slot >= SLOTS:
             return self.copy
         return page[slot]
+
+    def gap(self, register):
+        """egr_data in a cycle with egr_valid low. gap_fill is read in every cycle and not copied at
+        the frame start, and the copy is 8'hFF from the core reset until the first frame starts."""
+        return self.copy if register.gap_fill else IDLE
