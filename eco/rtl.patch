--- a/rtl/wrp_regs.sv
+++ b/rtl/wrp_regs.sv
@@ -1,8 +1,9 @@
 // Register file in the core domain.
 // Software writes the frame parameters and the falloff table into a shadow set.
 // A write of CTRL.COMMIT arms a copy, which the raster takes at the next frame start
-// with a frame_copy pulse, and until then every shadowed write is refused. Each access
-// from the APB bridge is answered one cycle after its request.
+// with a frame_copy pulse, and until then every shadowed write is refused. A falloff
+// table write above 256 is refused too (release 1.1). Each access from the APB bridge
+// is answered one cycle after its request.
 module wrp_regs
   import wrp_pkg::*;
 #(
@@ -83,6 +84,7 @@
   logic       write_request;
   logic       shadow_write;
   logic       refused;
+  logic       table_over;
 
   logic       commit;
   logic       copy;
@@ -96,8 +98,12 @@
 
   // A shadowed write that meets an armed commit, including one in the cycle of the
   // copy itself, is refused because the copy may already have taken the old value.
+  // A falloff weight above 1.0 (256) is a software fault: the write is refused and
+  // the entry keeps its value. Bits 31:9 are ignored.
   assign write_request = cfg_req && cfg_write;
-  assign refused = (write_request && (shadow_hit || table_hit) && commit) || (write_request && (word == WORD_FRAME_COUNT)) || !listed;
+  assign table_over = cfg_wdata[8] && (cfg_wdata[7:0] != 8'd0);
+  assign refused = (write_request && (shadow_hit || table_hit) && commit) || (write_request && (word == WORD_FRAME_COUNT))
+                   || (write_request && table_hit && table_over) || !listed;
   assign shadow_write = write_request && !commit;
 
   assign copy = frame_copy && commit;
@@ -302,19 +308,16 @@
   end
 
   // shadow falloff table, one clock gate per entry
-  logic [8:0] entry_value;
   logic [8:0] shadow_entry [DEPTH];
   logic [DEPTH*9-1:0] shadow_table;
 
-  assign entry_value = cfg_wdata[8] ? 9'd256 : cfg_wdata[8:0];
-
   for (genvar i = 0; i < DEPTH; i++) begin : g_shadow_entry
     logic       entry_clk;
     logic [8:0] entry;
 
     wrp_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((shadow_write && table_hit && (table_index[INDEX_BITS-1:0] == INDEX_BITS'(i))) || rst),
+      .enable      ((shadow_write && table_hit && !table_over && (table_index[INDEX_BITS-1:0] == INDEX_BITS'(i))) || rst),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
@@ -323,7 +326,7 @@
       if (rst) begin
         entry <= '0;
       end else begin
-        entry <= entry_value;
+        entry <= cfg_wdata[8:0];
       end
     end
 
