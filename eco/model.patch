--- a/model/wrp_model.py
+++ b/model/wrp_model.py
@@ -35,6 +35,7 @@
 PERIPH_BASE = 0x038
 PERIPH_PITCH = 0x03C
 FALLOFF_TABLE = 0x200
+FALLOFF_MAX = 256
 
 SHADOW_FIELDS = {
     FRAME_SIZE: 0x07FF_003F,
@@ -130,12 +131,16 @@
         self.table = [0] * FALLOFF_DEPTH
 
     def write(self, address, data):
+        """Stores one write, or returns False where the block answers with an error and keeps the entry."""
         if is_table_address(address):
-            self.table[(address - FALLOFF_TABLE) >> 2] = min(data & 0x1FF, 256)
+            if data & 0x1FF > FALLOFF_MAX:
+                return False
+            self.table[(address - FALLOFF_TABLE) >> 2] = data & 0x1FF
         elif address in SHADOW_FIELDS:
             self.values[address] = data & SHADOW_FIELDS[address]
         else:
             raise ValueError(f"no shadowed register at 0x{address:03x}")
+        return True
 
     def read(self, address):
         if is_table_address(address):
@@ -452,7 +457,11 @@
         registers = RegisterFile()
         for writes in self.frame_writes:
             for address, data in writes:
-                registers.write(address, data)
+                # Cases from release 1.0 list table entries above 256, which
+                # that release stored as 256. The bench writes 256 after the
+                # refusal, and so do we.
+                if not registers.write(address, data):
+                    registers.write(address, FALLOFF_MAX)
             yield Frame(registers.params(), self.memory)
 
 
