--- a/rtl/rdoq_tables.sv
+++ b/rtl/rdoq_tables.sv
@@ -20,16 +20,22 @@
   logic        acknowledge_q;
   logic        core_reset_q;
   logic        write_now;
+  logic        entry_enable;
   logic        entry_clk;
 
   // four-phase handshake, the entry is written as the acknowledge rises
   assign write_now = rst_n & request & ~acknowledge_q;
 
+  // The slave learns of a core reset one edge late, through core_reset, and can still hold a request at the
+  // first edge after rst_n rises. The entries' clock and the acknowledge are held off while core_reset_q is 1,
+  // so that this request writes nothing and is answered with SLVERR.
+  assign entry_enable = write_now & ~core_reset_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge_q <= 1'b0;
     end else begin
-      acknowledge_q <= request;
+      acknowledge_q <= request & ~core_reset_q;
     end
   end
 
@@ -40,7 +46,7 @@
   // the entries are clocked only in the cycle of a table write, which is rare once the tables are loaded
   rdoq_clock_gate u_entry_gate (
     .clk         (clk),
-    .enable      (write_now),
+    .enable      (entry_enable),
     .test_enable (test_enable),
     .gated_clk   (entry_clk)
   );
--- a/tb/kodiak_rdoq_tb.sv
+++ b/tb/kodiak_rdoq_tb.sv
@@ -1796,6 +1796,8 @@
     expect_write(table_address(entry), {16'h0, old_value}, OKAY);
     expect_read(table_address(entry), {16'h0, old_value}, OKAY);
 
+    table_cut_cases();
+
     set_traffic(5, 90, 90, 90, 0);
     set_enable(1'b1);
     at_negedge();
@@ -1803,6 +1805,129 @@
     finish_run(1'b0);
   endtask
 
+  // table writes cut by a short core reset
+
+  function automatic string response_name(input logic [1:0] response);
+    if (response === OKAY)
+      return "OKAY";
+    if (response === SLVERR)
+      return "SLVERR";
+    return $sformatf("%b", response);
+  endfunction
+
+  function automatic string value_name(input logic [31:0] data, input logic [15:0] old_value,
+                                       input logic [15:0] new_value);
+    if (data === {16'h0, old_value})
+      return "old";
+    if (data === {16'h0, new_value})
+      return "new";
+    return "neither";
+  endfunction
+
+  task automatic table_cut_cases();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    logic [1:0] next_response;
+    logic address_done;
+    int entry;
+    int next_entry;
+    logic [15:0] old_value;
+    logic [15:0] new_value;
+    logic [15:0] next_old_value;
+    logic [15:0] next_new_value;
+    int accepted_edge;
+    int response_edge;
+    string cut;
+    logic expect_new;
+    logic expect_error;
+    entry = 9;
+    next_entry = 10;
+    old_value = case_tables[entry];
+    next_old_value = case_tables[next_entry];
+
+    for (int length = 2; length <= 4; length++) begin
+      for (int start = 1; start <= 10; start++) begin
+        new_value = old_value ^ {8'(start), 8'(length)};
+        next_new_value = next_old_value ^ {8'(length), 8'(start)};
+        cut = $sformatf("rst_n low at edges %0d to %0d after its acceptance (%0d cycles)", start,
+                        start + length - 1, length);
+
+        // table write
+        @(posedge lite_clk);
+        at_negedge();
+        axil_awvalid = 1'b1;
+        axil_awaddr = table_address(entry);
+        axil_wvalid = 1'b1;
+        axil_wdata = {16'h0, new_value};
+        axil_wstrb = 4'hf;
+        axil_bready = 1'b1;
+        address_done = 1'b0;
+        for (int i = 0; i < LITE_TIMEOUT && !address_done; i++) begin
+          @(posedge lite_clk);
+          address_done = axil_awready === 1'b1 && axil_wready === 1'b1;
+          at_negedge();
+          if (address_done) begin
+            axil_awvalid = 1'b0;
+            axil_wvalid = 1'b0;
+          end
+        end
+        if (!address_done)
+          fail("table write not accepted");
+        accepted_edge = cycle;
+
+        // The second table write is offered from the cycle after the last low edge, while the slave can still
+        // be busy with the first one, so the first response is caught on its own with bready held high.
+        fork
+          begin
+            repeat (start - 1) at_negedge();
+            rst_n = 1'b0;
+            repeat (length) at_negedge();
+            rst_n = 1'b1;
+            lite_write_now(table_address(next_entry), {16'h0, next_new_value}, 4'hf, next_response);
+          end
+          begin
+            while (axil_bvalid !== 1'b1) begin
+              at_negedge();
+              if (cycle - accepted_edge > LITE_TIMEOUT)
+                fail("no response to a table write cut by rst_n");
+            end
+            response_edge = cycle - accepted_edge;
+            response = axil_bresp;
+          end
+        join
+
+        // a response given at the first low edge was not cut by the reset
+        expect_error = start < response_edge;
+        expect_new = start > TABLE_WRITE_EDGE;
+        lite_read(table_address(entry), data, read_response);
+        $display("table write with %s: response %s at edge %0d, entry %s", cut, response_name(response),
+                 response_edge, value_name(data, old_value, new_value));
+        if (response !== (expect_error ? SLVERR : OKAY) || read_response !== OKAY ||
+            data !== {16'h0, expect_new ? new_value : old_value})
+          report($sformatf("table write with %s: response %s at edge %0d, entry %h (%s) read %s, expected %s, %s value",
+                           cut, response_name(response), response_edge, data, value_name(data, old_value, new_value),
+                           response_name(read_response), response_name(expect_error ? SLVERR : OKAY),
+                           expect_new ? "new" : "old"));
+
+        // the write offered in the first cycle after the reset
+        lite_read(table_address(next_entry), data, read_response);
+        if (next_response !== OKAY || read_response !== OKAY || data !== {16'h0, next_new_value})
+          report($sformatf("write in the first cycle after %s: response %s, entry %h (%s), expected OKAY, new value",
+                           cut, response_name(next_response), data, value_name(data, next_old_value, next_new_value)));
+
+        expect_write(table_address(entry), {16'h0, old_value}, OKAY);
+        expect_write(table_address(next_entry), {16'h0, next_old_value}, OKAY);
+        expect_read(table_address(entry), {16'h0, old_value}, OKAY);
+        expect_read(table_address(next_entry), {16'h0, next_old_value}, OKAY);
+      end
+    end
+
+    // no other entry touched
+    for (int i = 0; i < 26; i++)
+      expect_read(table_address(i), {16'h0, case_tables[i]}, OKAY);
+  endtask
+
   // test selection
 
   initial begin
