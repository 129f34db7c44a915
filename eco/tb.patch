--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,15 +27,27 @@
 picoseconds) and ``pclk`` at 5 ns with an unrelated phase. Both resets are
 held for longer than their minimum lengths and released. The register tests
 then read every register's reset value, write all ones to every shadowed
-register and read back its fields, check the falloff limit, the ignored
+register and read back its fields, check the falloff range, the ignored
 address bits 1:0, refused accesses to unlisted addresses and to
 ``FRAME_COUNT``, and check that ``RUN`` without any commit starts nothing.
 
+The falloff range is checked on the first and the last entry: 257, ``1FF``
+and all ones are refused and the entry keeps its value, while 0 and 256 are
+stored, 256 also with bits 31:9 set. Other entries show that bits 31:9 play
+no part (``200`` stores 0, ``300`` stores 256, ``301`` is refused) and that
+256 plus any one of bits 7:0 is refused. Every write is followed by a read,
+whose PWDATA is all ones because a read must ignore it.
+
 The frame sequence follows the case files. Before frame ``k`` the bench
 writes every register that ``writes.hex`` lists for that frame, writes
-``CTRL = 3`` and polls until ``COMMIT`` reads 0. Before frame 0 it also
-arms ``COMMIT`` with ``RUN`` low and checks that shadow writes are then
-refused and change nothing. Once a frame has started, the bench checks
+``CTRL = 3`` and polls until ``COMMIT`` reads 0. The cases were written for
+release 1.0, which stored a table entry above 256 as 256, so the bench
+expects each such write to be refused and then writes 256. Before frame 0
+it also writes a value above 256 to every table entry, each of which must
+be refused, so frame 0 shows that none of them reached the active set. It
+then arms ``COMMIT`` with ``RUN`` low and checks that shadow writes are
+refused and change nothing, and that a table write that is out of range as
+well gives exactly one error. Once a frame has started, the bench checks
 ``STATUS.FRAME_ACTIVE`` and writes ``CTRL = 0``. We clear ``RUN`` there
 because 76 writes take about 2,100 cycles, more than the small frames last,
 and a block that still had ``RUN`` set would start the finished frame again
--- a/tb/wrp_tb.sv
+++ b/tb/wrp_tb.sv
@@ -270,15 +270,20 @@
     return is_listed(word) && word >= REG_FRAME_SIZE;
   endfunction
 
-  // the value that a read returns after a write of data
+  // the value that a read returns after an accepted write of data
   function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
-    if (word >= REG_FALLOFF && word < REG_FALLOFF + FALLOFF_SPAN)
-      return (data[8:0] > 9'd256) ? 32'd256 : {23'd0, data[8:0]};
     return data & register_mask(word);
   endfunction
 
+  // a table entry above 256 is refused, whatever bits 31:9 hold
+  function automatic bit table_refused(logic [11:0] address, logic [31:0] data);
+    logic [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word >= REG_FALLOFF && word < REG_FALLOFF + FALLOFF_SPAN && data[8:0] > 9'd256;
+  endfunction
+
   function automatic logic [31:0] model_value(logic [11:0] address);
     logic [11:0] word;
     word = {address[11:2], 2'b00};
@@ -356,6 +361,15 @@
       report_error($sformatf("APB %s: read %03h gave %08h, expected %08h under mask %08h", what, address, rdata, want, mask));
   endtask
 
+  // A read ignores PWDATA, so it carries a table value that a write would have refused.
+  task automatic read_table(string what, logic [11:0] address, logic [31:0] want);
+    logic [31:0] rdata;
+    int status;
+    access(what, 1'b0, address, 32'hFFFF_FFFF, APB_OKAY, rdata, status);
+    if (status == APB_OKAY && transfer_class() == CLASS_NORMAL && rdata !== want)
+      report_error($sformatf("APB %s: read %03h gave %08h, expected %08h", what, address, rdata, want));
+  endtask
+
   task automatic read_refused(string what, logic [11:0] address);
     logic [31:0] rdata;
     int status;
@@ -437,18 +451,48 @@
       write_okay("field mask", shadowed[i], 32'hFFFF_FFFF);
       read_expect("field mask", shadowed[i], register_mask(shadowed[i]), '1);
     end
-    write_okay("falloff limit", REG_FALLOFF, 32'hFFFF_FFFF);
-    read_expect("falloff limit", REG_FALLOFF, 32'd256, '1);
-    write_okay("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_01FF);
-    read_expect("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'd256, '1);
-    write_okay("falloff limit", REG_FALLOFF + 12'h044, 32'h0000_0101);
-    read_expect("falloff limit", REG_FALLOFF + 12'h044, 32'd256, '1);
-    write_okay("falloff limit", REG_FALLOFF + 12'h048, 32'h0000_0100);
-    read_expect("falloff limit", REG_FALLOFF + 12'h048, 32'd256, '1);
+    // falloff range on the first and last entry
+    write_okay("falloff limit", REG_FALLOFF, 32'h0000_0080);
+    read_table("falloff limit", REG_FALLOFF, 32'h0000_0080);
+    write_refused("falloff limit", REG_FALLOFF, 32'h0000_0101);
+    read_table("falloff limit", REG_FALLOFF, 32'h0000_0080);
+    write_refused("falloff limit", REG_FALLOFF, 32'h0000_01FF);
+    read_table("falloff limit", REG_FALLOFF, 32'h0000_0080);
+    write_refused("falloff limit", REG_FALLOFF, 32'hFFFF_FFFF);
+    read_table("falloff limit", REG_FALLOFF, 32'h0000_0080);
+    write_okay("falloff limit", REG_FALLOFF, 32'h0000_0000);
+    read_table("falloff limit", REG_FALLOFF, 32'h0000_0000);
+    write_okay("falloff limit", REG_FALLOFF, 32'h0000_0100);
+    read_table("falloff limit", REG_FALLOFF, 32'd256);
+    write_okay("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_00AB);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_00AB);
+    write_refused("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_0101);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_00AB);
+    write_refused("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_01FF);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_00AB);
+    write_refused("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_0301);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_00AB);
+    write_okay("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'hFFFF_FF00);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'd256);
+    write_okay("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_0000);
+    read_table("falloff limit", REG_FALLOFF + FALLOFF_LAST, 32'h0000_0000);
+
+    // bits 31:9 play no part in the range
+    write_okay("falloff limit", REG_FALLOFF + 12'h044, 32'h0000_0200);
+    read_table("falloff limit", REG_FALLOFF + 12'h044, 32'h0000_0000);
+    write_okay("falloff limit", REG_FALLOFF + 12'h044, 32'h0000_0300);
+    read_table("falloff limit", REG_FALLOFF + 12'h044, 32'd256);
     write_okay("falloff limit", REG_FALLOFF + 12'h04C, 32'h0000_00FF);
-    read_expect("falloff limit", REG_FALLOFF + 12'h04C, 32'd255, '1);
+    read_table("falloff limit", REG_FALLOFF + 12'h04C, 32'd255);
     write_okay("falloff limit", REG_FALLOFF + 12'h050, 32'hFFFF_FE05);
-    read_expect("falloff limit", REG_FALLOFF + 12'h050, 32'd5, '1);
+    read_table("falloff limit", REG_FALLOFF + 12'h050, 32'd5);
+
+    // 256 plus each one of bits 7:0
+    write_okay("falloff limit", REG_FALLOFF + 12'h048, 32'h0000_00FF);
+    for (int k = 0; k < 8; k++) begin
+      write_refused("falloff limit", REG_FALLOFF + 12'h048, 32'h0000_0100 | (32'h1 << k));
+      read_table("falloff limit", REG_FALLOFF + 12'h048, 32'd255);
+    end
 
     // address bits 1:0 are ignored
     write_okay("byte address", REG_GAZE + 12'h2, 32'h0555_02AA);
@@ -500,14 +544,15 @@
   // reset ends the frame sequence, which then starts again at frame 0.
   task automatic writer_access(input int generation, input string what, input logic write,
                                input logic [11:0] address, input logic [31:0] wdata,
-                               output logic [31:0] rdata, output int status, output bit aborted);
+                               output logic [31:0] rdata, output int status, output bit aborted,
+                               input int want_status = APB_OKAY);
     aborted = 1'b0;
     forever begin
       if (write && !is_shadowed(address))
         writer_resettable = 1'b0;
       else
         writer_resettable = 1'b1;
-      access(what, write, address, wdata, APB_OKAY, rdata, status);
+      access(what, write, address, wdata, want_status, rdata, status);
       writer_resettable = 1'b0;
       if (core_generation != generation) begin
         aborted = 1'b1;
@@ -559,6 +604,7 @@
     int status;
     logic [31:0] gaze;
     logic [31:0] entry;
+    int errors;
 
     gaze = model_value(REG_GAZE);
     entry = model_value(REG_FALLOFF + 12'h00C);
@@ -569,11 +615,34 @@
     read_expect("refusal", REG_GAZE, gaze, '1);
     write_refused("refusal", REG_FALLOFF + 12'h00C, entry ^ 32'h1);
     read_expect("refusal", REG_FALLOFF + 12'h00C, entry, '1);
+
+    // out of range as well: one error, then normal answers
+    errors = u_apb.error_responses;
+    write_refused("refusal", REG_FALLOFF + 12'h00C, 32'h0000_01FF);
+    read_expect("refusal", REG_FALLOFF + 12'h00C, entry, '1);
+    read_expect("refusal", REG_CTRL, 32'h2, '1);
+    if (u_apb.error_responses - errors != 1)
+      report_error($sformatf("refusal: an out-of-range write with COMMIT set and two reads gave %0d errors, expected 1",
+                             u_apb.error_responses - errors));
     write_okay("refusal", REG_CTRL, 32'h0);
     read_expect("refusal", REG_CTRL, 32'h2, '1);
     aborted = (core_generation != generation);
   endtask
 
+  // Every table entry refuses a value above 256 after the case's writes,
+  // and the frame then shows that none of them reached the active set.
+  task automatic table_refusals(input int generation, output bit aborted);
+    logic [31:0] rdata;
+    int status;
+    for (int i = 0; i < FALLOFF_ENTRIES; i++) begin
+      logic [31:0] data;
+      data = hash(32'(i));
+      data[8:0] = (i < 8) ? 9'h100 | (9'h1 << i) : 9'(257 + data[7:0] % 255);
+      writer_access(generation, "table refusal", 1'b1, REG_FALLOFF + 12'(4 * i), data, rdata, status, aborted, APB_ERROR);
+      if (aborted) return;
+    end
+  endtask
+
   // A shadow write while the next frame's commit waits: refused while
   // COMMIT is set, and harmless otherwise because it writes the value
   // that the shadow set already holds.
@@ -598,6 +667,7 @@
 
   task automatic stream_frames(input int generation, output bit completed);
     logic [31:0] rdata;
+    logic [31:0] data;
     int status;
     bit aborted;
 
@@ -620,12 +690,23 @@
       for (int i = 0; i < write_count; i++) begin
         if (frame_of_write(i) != frame)
           continue;
+        data = data_of_write(i);
+        // Cases from release 1.0 list table entries above 256, which that
+        // release stored as 256. Each is refused now and followed by 256.
+        if (table_refused(address_of_write(i), data)) begin
+          writer_access(generation, $sformatf("frame %0d write", frame), 1'b1, address_of_write(i),
+                        data, rdata, status, aborted, APB_ERROR);
+          if (aborted) return;
+          data[8:0] = 9'd256;
+        end
         writer_access(generation, $sformatf("frame %0d write", frame), 1'b1, address_of_write(i),
-                      data_of_write(i), rdata, status, aborted);
+                      data, rdata, status, aborted);
         if (aborted) return;
       end
 
       if (frame == 0 && regtest != 0) begin
+        table_refusals(generation, aborted);
+        if (aborted) return;
         refusal_test(generation, aborted);
         if (aborted) return;
       end
--- a/tb/wrp_tb_apb_master.sv
+++ b/tb/wrp_tb_apb_master.sv
@@ -28,6 +28,7 @@
   int max_wait_states;
   int transfers;
   int lost_transfers;
+  int error_responses;
   event setup_edge;
 
   initial begin
@@ -40,6 +41,7 @@
     max_wait_states = 0;
     transfers = 0;
     lost_transfers = 0;
+    error_responses = 0;
   end
 
   task automatic idle_bus();
@@ -141,6 +143,8 @@
       return;
     end
     end_time = $realtime;
+    if (status == APB_ERROR)
+      error_responses++;
     @(negedge pclk or negedge presetn);
     idle_bus();
     busy = 1'b0;
