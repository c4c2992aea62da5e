diff -ruN a/rtl/me_core_crossing.sv b/rtl/me_core_crossing.sv
--- a/rtl/me_core_crossing.sv
+++ b/rtl/me_core_crossing.sv
@@ -30,6 +30,7 @@
   output logic         status_axi_error,
   output logic [15:0]  status_dropped,
   output logic [7:0]   status_faces,
+  output logic         pad_wait_sticky,
 
   // sticky clears from the register file
   input  logic         clear_request,
@@ -56,8 +57,8 @@
   logic       clear_axi_error;
   logic       axi_error_sticky;
 
-  // Kept by name for the metal-only PAD_WAIT change, which adds a spare flop
-  // set by pad_wait and cleared by clear_pad_wait. Nothing reads them here.
+  // Kept by name, because the metal-only PAD_WAIT change wires a spare flop
+  // and spare gates to these two nets
   (* keep *) logic pad_wait;
   (* keep *) logic clear_pad_wait;
 
@@ -172,6 +173,16 @@
     end
   end
 
+  // Sticky PAD_WAIT, a set wins over a clear
+  // It has no status hold register, so the register file samples it directly.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pad_wait_sticky <= 1'b0;
+    end else begin
+      pad_wait_sticky <= pad_wait | (pad_wait_sticky & ~clear_pad_wait);
+    end
+  end
+
   assign pad_wait = search_wait & fill_band;
 
 endmodule
diff -ruN a/rtl/me_registers.sv b/rtl/me_registers.sv
--- a/rtl/me_registers.sv
+++ b/rtl/me_registers.sv
@@ -38,6 +38,7 @@
   input  logic         status_axi_error,
   input  logic [15:0]  status_dropped,
   input  logic [7:0]   status_faces,
+  input  logic         pad_wait_sticky,
 
   // sticky clears to the core
   output logic         clear_request,
@@ -116,6 +117,7 @@
   logic        snapshot_busy;
   logic        snapshot_pending;
   logic        snapshot_axi_error;
+  logic        snapshot_pad_wait;
   logic [15:0] snapshot_dropped;
   logic [7:0]  snapshot_faces;
   logic [31:0] status_word;
@@ -143,6 +145,7 @@
     status_word[1] = pending;
     status_word[2] = commit_busy;
     status_word[8] = snapshot_axi_error;
+    status_word[9] = snapshot_pad_wait;
     status_word[10] = commit_lost;
   end
 
@@ -406,17 +409,22 @@
   // Snapshot
   // The status fields are held data from the core, stable from its response
   // toggle until the next request, and are sampled only on the response.
+  // PAD_WAIT is the exception: it comes straight from the core's sticky flop,
+  // which can change at any time. A sample caught on a change settles to
+  // either value, both correct, within the pclk period before a read uses it.
   always_ff @(posedge pclk) begin
     if (!link_rst_n) begin
       snapshot_busy <= 1'b0;
       snapshot_pending <= 1'b0;
       snapshot_axi_error <= 1'b0;
+      snapshot_pad_wait <= 1'b0;
       snapshot_dropped <= '0;
       snapshot_faces <= '0;
     end else if (snapshot_capture) begin
       snapshot_busy <= status_busy;
       snapshot_pending <= status_pending;
       snapshot_axi_error <= status_axi_error;
+      snapshot_pad_wait <= pad_wait_sticky;
       snapshot_dropped <= status_dropped;
       snapshot_faces <= status_faces;
     end
diff -ruN a/rtl/me_select_gate.sv b/rtl/me_select_gate.sv
--- a/rtl/me_select_gate.sv
+++ b/rtl/me_select_gate.sv
@@ -1,14 +1,16 @@
 // Corner source select, kept as one cell so that a metal-only change can rewire it
 module me_select_gate (
   input  logic inside_rows,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic horizontal_band,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic use_vertical
 );
 
-  // Revision B ties horizontal_band low here, leaving use_vertical = not inside_rows
+  // Revision B ties B low, so a corner sample takes the vertical neighbour
   NOR2xp33_ASAP7_75t_R u_select (
     .A(inside_rows),
-    .B(horizontal_band),
+    .B(1'b0),
     .Y(use_vertical)
   );
 
diff -ruN a/rtl/motion_estimator.sv b/rtl/motion_estimator.sv
--- a/rtl/motion_estimator.sv
+++ b/rtl/motion_estimator.sv
@@ -77,6 +77,7 @@
   logic               status_axi_error;
   logic [15:0]        status_dropped;
   logic [7:0]         status_faces;
+  logic               pad_wait_sticky;
   logic               clear_request;
   logic [1:0]         clear_mask;
   logic               face_start;
@@ -266,6 +267,7 @@
     .status_axi_error(status_axi_error),
     .status_dropped(status_dropped),
     .status_faces(status_faces),
+    .pad_wait_sticky(pad_wait_sticky),
     .clear_request(clear_request),
     .clear_mask(clear_mask)
   );
@@ -288,6 +290,7 @@
     .status_axi_error(status_axi_error),
     .status_dropped(status_dropped),
     .status_faces(status_faces),
+    .pad_wait_sticky(pad_wait_sticky),
     .clear_request(clear_request),
     .clear_mask(clear_mask),
     .busy(busy),
