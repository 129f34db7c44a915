--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -87,3 +87,60 @@
     assert model.footprint_banks(model.Sample(1, 0, 0, 0)) == {0, 2}
     assert model.footprint_banks(model.Sample(3, 1, 0, 0)) == {0, 1, 2, 3}
     assert model.footprint_banks(model.Sample(4, 1, 0, 0)) == {1, 3}
+
+
+def test_table_write_stores_up_to_256():
+    registers = model.RegisterFile()
+    first = model.FALLOFF_TABLE
+    last = model.FALLOFF_TABLE + 4 * (model.FALLOFF_DEPTH - 1)
+    assert registers.write(first, 256)
+    assert registers.write(last, 255)
+    assert registers.read(first) == 256
+    assert registers.read(last) == 255
+    assert registers.write(first, 0)
+    assert registers.read(first) == 0
+
+
+def test_table_write_above_256_is_refused():
+    registers = model.RegisterFile()
+    first = model.FALLOFF_TABLE
+    last = model.FALLOFF_TABLE + 4 * (model.FALLOFF_DEPTH - 1)
+    registers.write(first, 100)
+    registers.write(last, 7)
+    for data in (257, 0x1FF, 0xFFFF_FFFF):
+        assert not registers.write(first, data)
+        assert not registers.write(last, data)
+    assert registers.read(first) == 100
+    assert registers.read(last) == 7
+    assert registers.params().falloff_table == (100,) + (0,) * (model.FALLOFF_DEPTH - 2) + (7,)
+
+
+def test_table_write_ignores_bits_above_8():
+    registers = model.RegisterFile()
+    entry = model.FALLOFF_TABLE + 4 * 17
+    # 0x300 is 256 in bits 8:0, 0x200 is 0, 0x301 is 257
+    assert registers.write(entry, 0xFFFF_FF00)
+    assert registers.read(entry) == 256
+    assert registers.write(entry, 0x0000_0200)
+    assert registers.read(entry) == 0
+    assert registers.write(entry, 0xFFFF_FE05)
+    assert registers.read(entry) == 5
+    assert not registers.write(entry, 0x0000_0301)
+    assert registers.read(entry) == 5
+
+
+def test_refused_write_leaves_other_registers():
+    registers = model.RegisterFile()
+    registers.write(model.GAZE, 0x0123_0456)
+    registers.write(model.FALLOFF_TABLE + 8, 40)
+    before = registers.params()
+    assert not registers.write(model.FALLOFF_TABLE + 8, 300)
+    assert registers.params() == before
+
+
+def test_case_takes_refused_entries_as_256():
+    # a release 1.0 case that writes 320, which that release stored as 256
+    writes = [[(model.FALLOFF_TABLE + 4, 320), (model.FALLOFF_TABLE + 8, 12)]]
+    case = model.Case(writes, model.Memory(), [1, 0, 0, 0, 0])
+    table = next(case.frames()).params.falloff_table
+    assert table[:3] == (0, 256, 12)
--- a/tests/unit/tb_apb_bridge.sv
+++ b/tests/unit/tb_apb_bridge.sv
@@ -266,9 +266,11 @@
           if (rdata != shadow[index]) fail($sformatf("read %h of register %0d, expected %h", rdata, index, shadow[index]));
         end
         2: begin
-          data = $urandom_range(511);
-          expect_ok(1'b1, 12'(12'h200 + 4 * index), data);
-          table_model[index] = (data > 256) ? 9'd256 : data[8:0];
+          data = {23'($urandom), 9'($urandom_range(511))};
+          apb(1'b1, 12'(12'h200 + 4 * index), data, rdata, error, aborted);
+          if (aborted || error != (data[8:0] > 9'd256))
+            fail($sformatf("write of %h to FALLOFF[%0d] gave pslverr %0d", data, index, error));
+          if (data[8:0] <= 9'd256) table_model[index] = data[8:0];
         end
         3: begin
           expect_ok(1'b0, 12'(12'h200 + 4 * index), 32'd0);
--- a/tests/unit/tb_regs.sv
+++ b/tests/unit/tb_regs.sv
@@ -108,7 +108,9 @@
   int copies = 0;
   int copy_meets_write = 0;
   int event_meets_clear = 0;
-  int table_clipped = 0;
+  int table_refused = 0;
+  int table_refused_armed = 0;
+  int table_limit_stored = 0;
   int table_reads = 0;
 
   task automatic model_reset();
@@ -149,7 +151,8 @@
     // answer from the state before this cycle's changes
     expect_ack = cfg_req;
     if (cfg_req) begin
-      error = !listed || (cfg_write && (is_table || is_shadow) && commit) || (cfg_write && word == 2);
+      error = !listed || (cfg_write && (is_table || is_shadow) && commit) || (cfg_write && word == 2) ||
+              (cfg_write && is_table && cfg_wdata[8:0] > 9'd256);
       value = '0;
       if (!cfg_write && !error) begin
         if (is_table) value = {23'd0, shadow_table[index]};
@@ -163,6 +166,10 @@
       if (error && !listed) refused_unlisted++;
       if (error && listed && word == 2) refused_count++;
       if (error && (is_table || is_shadow)) refused_shadow++;
+      if (cfg_write && is_table && cfg_wdata[8:0] > 9'd256) begin
+        if (commit) table_refused_armed++;
+        else table_refused++;
+      end
       if (!cfg_write && is_table) table_reads++;
     end
 
@@ -185,9 +192,9 @@
         commit = 1'b0;
       end
       if (!commit_before_write_blocked(is_table, is_shadow)) begin
-        if (is_table) begin
-          shadow_table[index] = (cfg_wdata[8:0] > 9'd256) ? 9'd256 : cfg_wdata[8:0];
-          if (cfg_wdata[8:0] > 9'd256) table_clipped++;
+        if (is_table && cfg_wdata[8:0] <= 9'd256) begin
+          shadow_table[index] = cfg_wdata[8:0];
+          if (cfg_wdata[8:0] == 9'd256 && cfg_wdata[31:9] != '0) table_limit_stored++;
         end
         if (is_shadow) shadow[index] = cfg_wdata & MASK[index];
       end
@@ -272,6 +279,17 @@
     return address | 12'($urandom_range(3));
   endfunction
 
+  // table values at the limit, with any bits 31:9
+  function automatic logic [8:0] table_edge();
+    case ($urandom_range(4))
+      0: return 9'd0;
+      1: return 9'd255;
+      2: return 9'd256;
+      3: return 9'd257;
+      default: return 9'h1FF;
+    endcase
+  endfunction
+
   initial begin
     int cycles;
     if (!$value$plusargs("cycles=%d", cycles)) cycles = 300000;
@@ -285,9 +303,10 @@
       cfg_req = ($urandom_range(1) == 0);
       cfg_write = ($urandom_range(1) == 0);
       cfg_addr = random_address();
-      case ($urandom_range(3))
+      case ($urandom_range(4))
         0: cfg_wdata = $urandom_range(511);
         1: cfg_wdata = {$urandom_range(1), $urandom_range(1)} == 2'b11 ? 32'h3 : $urandom;
+        2: cfg_wdata = {23'($urandom), table_edge()};
         default: cfg_wdata = $urandom;
       endcase
       frame_copy = ($urandom_range(19) == 0);
@@ -297,10 +316,13 @@
       idle = 1'($urandom);
       frame_active = 1'($urandom);
     end
-    $display("refused shadow %0d, count %0d, unlisted %0d; copies %0d, copy with write %0d, event with clear %0d, clipped %0d",
-             refused_shadow, refused_count, refused_unlisted, copies, copy_meets_write, event_meets_clear, table_clipped);
+    $display("refused shadow %0d, count %0d, unlisted %0d; copies %0d, copy with write %0d, event with clear %0d",
+             refused_shadow, refused_count, refused_unlisted, copies, copy_meets_write, event_meets_clear);
+    $display("table above 256 refused %0d, refused while armed %0d; 256 with bits 31:9 stored %0d",
+             table_refused, table_refused_armed, table_limit_stored);
     if (refused_shadow == 0 || refused_count == 0 || refused_unlisted == 0 || copies == 0 || copy_meets_write == 0 ||
-        event_meets_clear == 0 || table_clipped == 0 || table_reads == 0) begin
+        event_meets_clear == 0 || table_refused == 0 || table_refused_armed == 0 || table_limit_stored == 0 ||
+        table_reads == 0) begin
       $fatal(1, "FAIL regs depth %0d: a case was not reached", DEPTH);
     end
     if (errors != 0) $fatal(1, "FAIL regs depth %0d: %0d errors", DEPTH, errors);
