diff --git a/rtl/vdet/axi_regs.sv b/rtl/vdet/axi_regs.sv
index 5754a34..843d246 100644
--- a/rtl/vdet/axi_regs.sv
+++ b/rtl/vdet/axi_regs.sv
@@ -30,6 +30,9 @@ module axi_regs (
   output logic [9:0]  cascade_len,
 
   input  logic [2:0]  status,
+  input  logic        lost,
+  output logic        take_toggle,
+  output logic        clear_toggle,
   input  logic [31:0] frames,
   input  logic [31:0] geom_errors,
   input  logic [31:0] proposed,
@@ -86,6 +89,7 @@ module axi_regs (
   logic        read_core;
   logic        write_mapped;
   logic        write_commit;
+  logic        status_read;
 
   // Read decode
   always_comb begin
@@ -103,7 +107,7 @@ module axi_regs (
       ADDR_CASCADE_LO:   read_value = cascade_lo;
       ADDR_CASCADE_HI:   read_value = cascade_hi;
       ADDR_STATUS: begin
-        read_value = 32'(status);
+        read_value = 32'({lost, status});
         read_core  = 1'b1;
       end
       ADDR_FRAMES: begin
@@ -279,4 +283,30 @@ module axi_regs (
   assign commit_addr = cascade_addr;
   assign commit_data = {cascade_hi, cascade_lo};
 
+  // Boxes lost by toggles: one at the edge that takes a STATUS read's
+  // address, one at the R handshake of a STATUS read that returned bit 3
+  // set. The handshake looks at axi_rdata rather than at lost, so no core
+  // path reaches the toggle. Both toggles return to 0 while the core is
+  // blocked, as the core copies do in its reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_read  <= 1'b0;
+      take_toggle  <= 1'b0;
+      clear_toggle <= 1'b0;
+    end else begin
+      if (state == READ) begin
+        status_read <= axi_araddr == ADDR_STATUS;
+      end
+
+      if (core_block) begin
+        take_toggle  <= 1'b0;
+        clear_toggle <= 1'b0;
+      end else if ((state == READ) && (axi_araddr == ADDR_STATUS)) begin
+        take_toggle <= !take_toggle;
+      end else if ((state == READ_RESP) && axi_rready && status_read && axi_rdata[3]) begin
+        clear_toggle <= !clear_toggle;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/vdet/dispatcher.sv b/rtl/vdet/dispatcher.sv
index 62893a3..e585e1b 100644
--- a/rtl/vdet/dispatcher.sv
+++ b/rtl/vdet/dispatcher.sv
@@ -24,7 +24,9 @@ module dispatcher (
   output logic [31:0]      proposed,
   output logic [31:0]      dropped,
   output logic [31:0]      stale,
-  output logic             busy
+  output logic             busy,
+  output logic             drop_full,
+  output logic             drop_stale
 );
 
   localparam int ENGINES   = 4;
@@ -49,7 +51,8 @@ module dispatcher (
   logic                push;
   logic                pop;
 
-  assign push = prop_valid && (count != 5'(DEPTH));
+  assign push      = prop_valid && (count != 5'(DEPTH));
+  assign drop_full = prop_valid && !push;
 
   // Clock each entry only when it is written
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
@@ -154,7 +157,6 @@ module dispatcher (
   logic [ENGINES-1:0]      has_credit;
   logic [ENGINES-1:0]      pick;
   logic [1:0]              last_engine;
-  logic                    drop_stale;
   logic                    send;
 
   assign drop_stale = head_checked && head_stale;
@@ -234,7 +236,7 @@ module dispatcher (
   event_counter u_dropped (
     .clk         (clk),
     .rst_n       (rst_n),
-    .event_valid (prop_valid && !push),
+    .event_valid (drop_full),
     .count       (dropped)
   );
 
diff --git a/rtl/vdet/lost_flag.sv b/rtl/vdet/lost_flag.sv
new file mode 100644
index 0000000..c746ffe
--- /dev/null
+++ b/rtl/vdet/lost_flag.sv
@@ -0,0 +1,68 @@
+// Boxes lost flag
+
+module lost_flag (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic axi_block,
+  input  logic drop_full,
+  input  logic drop_stale,
+  input  logic take_toggle,
+  input  logic clear_toggle,
+  output logic lost
+);
+
+  logic drop;
+  logic last_drop;
+  logic after;
+  logic take_seen;
+  logic clear_seen;
+  logic take;
+  logic clear;
+
+  assign drop = drop_full || drop_stale;
+
+  // A STATUS read is a change of an AXI toggle. While the AXI side is in
+  // reset its toggles head for 0, so the copies follow them there and
+  // nothing is taken.
+  assign take  = !axi_block && (take_toggle != take_seen);
+  assign clear = !axi_block && (clear_toggle != clear_seen);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      take_seen  <= 1'b0;
+      clear_seen <= 1'b0;
+    end else if (axi_block) begin
+      take_seen  <= 1'b0;
+      clear_seen <= 1'b0;
+    end else begin
+      take_seen  <= take_toggle;
+      clear_seen <= clear_toggle;
+    end
+  end
+
+  // A take is seen one core cycle after the edge that took the read's
+  // address, so the drop counted at that edge comes from last_drop. Drops
+  // from that edge on are kept in after, and the clear leaves only these.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_drop <= 1'b0;
+      after     <= 1'b0;
+      lost      <= 1'b0;
+    end else begin
+      last_drop <= drop;
+
+      if (take) begin
+        after <= drop || last_drop;
+      end else begin
+        after <= after || drop;
+      end
+
+      if (clear) begin
+        lost <= after || drop;
+      end else begin
+        lost <= lost || drop;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/vdet/vdet.sv b/rtl/vdet/vdet.sv
index e39afcc..03fe796 100644
--- a/rtl/vdet/vdet.sv
+++ b/rtl/vdet/vdet.sv
@@ -211,6 +211,8 @@ module vdet (
   logic [31:0]      dropped;
   logic [31:0]      stale;
   logic             dispatch_busy;
+  logic             drop_full;
+  logic             drop_stale;
 
   line_store u_line_store (
     .clk             (core_clk),
@@ -251,7 +253,9 @@ module vdet (
     .proposed        (proposed),
     .dropped         (dropped),
     .stale           (stale),
-    .busy            (dispatch_busy)
+    .busy            (dispatch_busy),
+    .drop_full       (drop_full),
+    .drop_stale      (drop_stale)
   );
 
   // Results
@@ -289,6 +293,9 @@ module vdet (
   logic [63:0] cl_data;
   logic [3:0]  cl_ack;
   logic [3:0]  engine_idle;
+  logic        lost;
+  logic        take_toggle;
+  logic        clear_toggle;
 
   axi_regs u_axi_regs (
     .clk          (axi_clk),
@@ -317,6 +324,9 @@ module vdet (
     .sym_max      (sym_max),
     .cascade_len  (cascade_len),
     .status       (status),
+    .lost         (lost),
+    .take_toggle  (take_toggle),
+    .clear_toggle (clear_toggle),
     .frames       (frames),
     .geom_errors  (geom_errors),
     .proposed     (proposed),
@@ -353,6 +363,17 @@ module vdet (
     .cl_ack        (cl_ack)
   );
 
+  lost_flag u_lost_flag (
+    .clk          (core_clk),
+    .rst_n        (core_rst_int_n),
+    .axi_block    (axi_block),
+    .drop_full    (drop_full),
+    .drop_stale   (drop_stale),
+    .take_toggle  (take_toggle),
+    .clear_toggle (clear_toggle),
+    .lost         (lost)
+  );
+
   // Engines
 
   vdet_engine u_engine0 (
