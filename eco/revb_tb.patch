diff -ruN a/tb/motion_estimator_tb.sv b/tb/motion_estimator_tb.sv
--- a/tb/motion_estimator_tb.sv
+++ b/tb/motion_estimator_tb.sv
@@ -32,6 +32,7 @@
   localparam bit [31:0] STATUS_BUSY = 32'h001;
   localparam bit [31:0] STATUS_PENDING = 32'h002;
   localparam bit [31:0] STATUS_AXI_ERROR = 32'h100;
+  localparam bit [31:0] STATUS_PAD_WAIT = 32'h200;
   localparam bit [31:0] STATUS_COMMIT_LOST = 32'h400;
 
   // Ports
@@ -596,8 +597,10 @@
     repeat (64) @(posedge pclk);
   endtask
 
-  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string when);
-    expect_register(REG_STATUS, expected, {"STATUS ", when}, mask);
+  // PAD_WAIT depends on when the search meets an unbuilt band, so only the
+  // runs that arrange their waits check it
+  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string when, bit pad_wait_checked = 1'b0);
+    expect_register(REG_STATUS, expected, {"STATUS ", when}, pad_wait_checked ? mask : mask & ~STATUS_PAD_WAIT);
   endtask
 
   function automatic bit [31:0] range_word(int unsigned first, int unsigned last);
@@ -1333,7 +1336,7 @@
     axi_latency = 120;
     axi_jitter = 60;
     rgap_percent = 5;
-    run_limit_cycles = 300000;
+    run_limit_cycles = 600000;
 
     // The top face, whose neighbours are turned, at two corners, then the
     // bottom and left faces at corners
@@ -1350,6 +1353,141 @@
       commit_configuration(slices[face]);
     end
     wait_until_drained("cube faces");
+    corner_faces(4);
+  endtask
+
+  // Every corner kind, with the vertical neighbour straight, turned a quarter
+  // or flipped, one block a face. Each block is checked to give another result
+  // under revision A's rule, where the horizontal neighbour supplies the
+  // corner, so that the run tells the two rules apart.
+  task automatic corner_faces(int first_face);
+    int faces[8];
+    int rows[8];
+    int columns[8];
+    int slices[8];
+    faces = '{CUBE_FRONT, CUBE_FRONT, CUBE_RIGHT, CUBE_RIGHT, CUBE_LEFT, CUBE_LEFT, CUBE_BACK, CUBE_BACK};
+    rows = '{0, 119, 0, 119, 0, 119, 0, 119};
+    columns = '{0, 119, 119, 0, 0, 119, 119, 0};
+    foreach (slices[index]) begin
+      me_config_t configuration;
+      me_block_t block;
+      me_result_t vertical;
+      me_result_t horizontal;
+      configuration = cube::cube_config(faces[index], 2048, rows[index], rows[index], columns[index], columns[index]);
+      slices[index] = add_configuration(configuration);
+      block = maker.content(configuration, columns[index], rows[index], STYLE_OUTWARD, 910 + index, 0);
+      vertical = maker.model.search_block(configuration, columns[index], rows[index], block, first_face + index,
+          1'b1);
+      horizontal = maker.model.search_block(configuration, columns[index], rows[index], block, first_face + index,
+          1'b0);
+      if (vertical.res_data == horizontal.res_data) begin
+        fail($sformatf("corner block (%0d, %0d) of face %0d gives the same result under both corner rules",
+            columns[index], rows[index], faces[index]));
+      end
+      queue_face(slices[index], first_face + index, STYLE_OUTWARD, 910 + index);
+    end
+    commit_configuration(slices[0]);
+    for (int index = 1; index < 8; index++) begin
+      wait_faces_started(first_face + index);
+      commit_configuration(slices[index]);
+    end
+    wait_until_drained("corner faces");
+  endtask
+
+  // Sticky PAD_WAIT: set only by a wait on a band, held, cleared by a write
+  // of 1, set when a clear meets a wait, and its reset in each domain alone
+  task automatic test_pad_wait();
+    int inner_slice;
+    int edge_slice;
+    setup_memory(2048);
+    run_limit_cycles = 400000;
+    inner_slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 60, 60, 60, 61));
+    edge_slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 60, 60, 0, 1));
+
+    // Long waits on refill alone leave it clear
+    axi_latency = 1500;
+    queue_face(inner_slice, 0, STYLE_MIXED, 1000);
+    commit_configuration(inner_slice);
+    wait_until_drained("face away from the edges");
+    settle_snapshot();
+    expect_status(0, '1, "after waits on refill alone", 1'b1);
+
+    // The first block at the left edge waits on its band
+    axi_latency = 100;
+    queue_face(edge_slice, 1, STYLE_MIXED, 1001);
+    commit_configuration(edge_slice);
+    wait_until_drained("face at the left edge");
+    settle_snapshot();
+    expect_status(STATUS_PAD_WAIT, '1, "after waits on a band", 1'b1);
+
+    // Reads, idle cycles at STATUS, a write of zero and clears of the other
+    // sticky bits keep it
+    park_bus(1'b0, '1);
+    expect_status(STATUS_PAD_WAIT, '1, "read with all write data bits set", 1'b1);
+    park_bus(1'b1, '1);
+    expect_status(STATUS_PAD_WAIT, '1, "read before idle cycles with pwrite high", 1'b1);
+    repeat (20) @(posedge pclk);
+    apb_write(REG_STATUS, 32'h0);
+    apb_write(REG_STATUS, ~STATUS_PAD_WAIT);
+    unpark_bus();
+    settle_snapshot();
+    expect_status(STATUS_PAD_WAIT, '1, "after writes with bit 9 clear", 1'b1);
+
+    // Write 1 to clear
+    apb_write(REG_STATUS, STATUS_PAD_WAIT);
+    settle_snapshot();
+    expect_status(0, '1, "after the clear", 1'b1);
+
+    // A clear that reaches the core while the search waits on a band loses
+    // to the set, and a clear after the waits works
+    axi_latency = 4000;
+    queue_face(edge_slice, 2, STYLE_MIXED, 1002);
+    commit_configuration(edge_slice);
+    wait_faces_started(3);
+    wait_cycles(500);
+    apb_write(REG_STATUS, STATUS_PAD_WAIT);
+    settle_snapshot();
+    expect_status(STATUS_BUSY | STATUS_PAD_WAIT, STATUS_BUSY | STATUS_PAD_WAIT, "after a clear during a band wait",
+        1'b1);
+    wait_until_drained("face with a clear during a band wait");
+    apb_write(REG_STATUS, STATUS_PAD_WAIT);
+    settle_snapshot();
+    expect_status(0, '1, "after a clear once the waits are over", 1'b1);
+
+    // A core reset alone, in the middle of a band wait, clears it
+    queue_face(edge_slice, 3, STYLE_MIXED, 1003);
+    commit_configuration(edge_slice);
+    wait_faces_started(4);
+    wait_cycles(1500);
+    expect_status(STATUS_BUSY | STATUS_PAD_WAIT, STATUS_BUSY | STATUS_PAD_WAIT, "during a band wait", 1'b1);
+    assert_core_reset();
+    drop_stream(0);
+    repeat (6) @(posedge pclk);
+    expect_status(0, '1, "in the core reset", 1'b1);
+    release_core_reset();
+    expect_register(REG_STATUS, 0, "STATUS from the first pclk cycle after the core reset", STATUS_PAD_WAIT, 0, 1'b1);
+    settle_snapshot();
+    expect_status(0, STATUS_PAD_WAIT, "after the core reset", 1'b1);
+
+    // The configuration sent again runs a face that sets it, and the core
+    // keeps it through an APB reset alone
+    axi_latency = 100;
+    queue_face(edge_slice, 0, STYLE_MIXED, 1004);
+    wait_until_drained("face after the core reset");
+    settle_snapshot();
+    expect_status(STATUS_PAD_WAIT, '1, "after waits following the core reset", 1'b1);
+    @(posedge pclk);
+    #2.1;
+    presetn = 1'b0;
+    apb_committed = 1'b0;
+    #150.0;
+    presetn = 1'b1;
+    expect_register(REG_STATUS, 0, "STATUS from the first pclk cycle after the APB reset", '1, 3, 1'b1);
+    settle_snapshot();
+    expect_status(STATUS_PAD_WAIT, '1, "after the APB reset", 1'b1);
+    apb_write(REG_STATUS, STATUS_PAD_WAIT);
+    settle_snapshot();
+    expect_status(0, '1, "after a clear following the APB reset", 1'b1);
   endtask
 
   // Main
@@ -1450,6 +1588,7 @@
       "axi_error": test_axi_error();
       "axi_stall": test_axi_stall();
       "registers": test_registers();
+      "pad_wait": test_pad_wait();
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "subpel": test_subpel();
--- a/design.json
+++ b/design.json
@@ -68,6 +68,7 @@
       "+test=axi_error",
       "+test=axi_stall",
       "+test=registers",
+      "+test=pad_wait",
       "+test=core_reset",
       "+test=apb_reset",
       "+test=subpel",
