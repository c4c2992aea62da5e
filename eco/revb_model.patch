diff -ruN a/model/me_model_pkg.sv b/model/me_model_pkg.sv
--- a/model/me_model_pkg.sv
+++ b/model/me_model_pkg.sv
@@ -12,6 +12,9 @@
   localparam int SEARCH_LOW = -16;
   localparam int SEARCH_HIGH = 15;
 
+  // Revision B takes a corner sample from the vertical neighbour
+  localparam bit CORNER_FROM_VERTICAL = 1'b1;
+
   // Region of one block, offsets -17 to +31 from the block origin
   localparam int REGION_MARGIN = 17;
   localparam int REGION_SIZE = REGION_MARGIN + BLOCK_SIZE + SEARCH_HIGH + 1;
@@ -122,7 +125,7 @@
     return (30720 * (2 * k - 1) - 15 * span) / (2 * span);
   endfunction
 
-  function automatic me_edge_e band_source_edge(int x, int y, bit corner_from_vertical = 1'b0);
+  function automatic me_edge_e band_source_edge(int x, int y, bit corner_from_vertical = CORNER_FROM_VERTICAL);
     bit horizontal;
     bit vertical;
     bit use_vertical;
@@ -281,7 +284,7 @@
         me_config_t configuration,
         int x,
         int y,
-        bit corner_from_vertical = 1'b0);
+        bit corner_from_vertical = CORNER_FROM_VERTICAL);
       return band_sample_from_edge(configuration, band_source_edge(x, y, corner_from_vertical), x, y);
     endfunction
 
@@ -291,7 +294,7 @@
         me_config_t configuration,
         int x,
         int y,
-        bit corner_from_vertical = 1'b0);
+        bit corner_from_vertical = CORNER_FROM_VERTICAL);
       if (x >= 0 && x <= FACE_LAST && y >= 0 && y <= FACE_LAST) begin
         return face_sample(configuration, x, y);
       end
@@ -302,7 +305,7 @@
         me_config_t configuration,
         int qx,
         int qy,
-        bit corner_from_vertical = 1'b0);
+        bit corner_from_vertical = CORNER_FROM_VERTICAL);
       int ix;
       int iy;
       int fx;
@@ -327,7 +330,7 @@
         me_block_t current,
         int mv_x,
         int mv_y,
-        bit corner_from_vertical = 1'b0);
+        bit corner_from_vertical = CORNER_FROM_VERTICAL);
       int unsigned sad;
       sad = 0;
       for (int i = 0; i < BLOCK_SIZE; i++) begin
@@ -415,7 +418,7 @@
         int by,
         me_block_t current,
         int unsigned face = 0,
-        bit corner_from_vertical = 1'b0);
+        bit corner_from_vertical = CORNER_FROM_VERTICAL);
       me_result_t result;
       int unsigned best_sad;
       int best_x;
