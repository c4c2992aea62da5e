// Event trace of a top-level bench run, bound into the bench and printed with +trace
module workload_trace;
  `define DUT motion_estimator_tb.dut
  `define BAND motion_estimator_tb.dut.u_fill.u_band

  bit enabled;
  longint cycle;

  // Piece being planned
  longint plan_take;
  int plan_bursts;
  int plan_stalled;
  logic signed [7:0] plan_column;
  logic signed [11:0] plan_y;
  bit plan_corner;

  // Piece being built
  longint build_take;
  longint build_issue;
  longint build_strip;
  int build_bursts;
  int build_stalled;
  int build_reads;
  int build_refill_hold;
  int build_slot_hold;
  logic signed [7:0] build_column;
  logic signed [11:0] build_y;
  bit build_corner;
  logic [1:0] build_state_before;

  // Block waits
  longint wait_from;
  int wait_band;
  int wait_refill;
  int wait_current;
  logic [2:0] state_before;

  initial enabled = $test$plusargs("trace");

  always @(posedge motion_estimator_tb.clk) begin
    cycle = motion_estimator_tb.cycle;
    if (enabled && `DUT.core_rst_n) begin

      // Faces
      if (`DUT.u_sequencer.fill_start) begin
        $display("T %0d FACE columns %0d-%0d rows %0d-%0d", cycle, `DUT.cfg.col_first, `DUT.cfg.col_last,
            `DUT.cfg.row_first, `DUT.cfg.row_last);
      end

      // Read bursts
      if (motion_estimator_tb.axi_arvalid && motion_estimator_tb.axi_arready) begin
        $display("T %0d READ %h %0d", cycle, motion_estimator_tb.axi_araddr, motion_estimator_tb.axi_arlen);
      end

      // Planner: strip bursts, and cycles they wait for the AXI reader
      if (`BAND.walk_take) begin
        plan_take = cycle;
        plan_bursts = 0;
        plan_stalled = 0;
        plan_column = `BAND.walk_column;
        plan_y = `BAND.walk_y;
        plan_corner = `BAND.walk_side && (`BAND.walk_y < 0 || `BAND.walk_y > 12'sd1904);
      end
      if (`BAND.request_valid) begin
        if (`BAND.request_ready) begin
          plan_bursts++;
        end else begin
          plan_stalled++;
        end
      end

      // Builder: staging reads, and cycles a finished word waits for the window write register
      if (`BAND.build_take) begin
        build_take = cycle;
        build_strip = cycle - plan_take;
        build_bursts = plan_bursts;
        build_stalled = plan_stalled;
        build_column = plan_column;
        build_y = plan_y;
        build_corner = plan_corner;
        build_reads = 0;
        build_refill_hold = 0;
        build_slot_hold = 0;
      end
      if (`DUT.u_padding.read_enable) begin
        build_reads++;
      end
      if (`DUT.u_padding.word_valid && !`DUT.u_padding.word_ready) begin
        if (`DUT.u_fill.refill_word_valid) begin
          build_refill_hold++;
        end else begin
          build_slot_hold++;
        end
      end
      if (`BAND.build_state == 2'd2 && build_state_before == 2'd1) begin
        build_issue = cycle;
      end
      if (`BAND.build_state == 2'd3 && `BAND.build_written == `BAND.build_rows) begin
        $write("T %0d PIECE column %0d y %0d corner %0d strip %0d bursts %0d stalled %0d", cycle, build_column,
            build_y, build_corner, build_strip, build_bursts, build_stalled);
        $display(" load %0d build %0d reads %0d refill_hold %0d slot_hold %0d", build_issue - build_take,
            cycle - build_issue, build_reads, build_refill_hold, build_slot_hold);
      end
      build_state_before = `BAND.build_state;

      // Blocks: the wait before the integer search, by cause
      if (`DUT.u_sequencer.state == 3'd1) begin
        if (state_before != 3'd1) begin
          wait_from = cycle;
          wait_band = 0;
          wait_refill = 0;
          wait_current = 0;
        end
        if (!`DUT.u_sequencer.window_complete) begin
          if (`DUT.fill_band) begin
            wait_band++;
          end else begin
            wait_refill++;
          end
        end else if (!`DUT.u_sequencer.block_ready) begin
          wait_current++;
        end
      end
      if (`DUT.u_sequencer.state == 3'd2 && state_before == 3'd1) begin
        $display("T %0d START block %0d %0d wait %0d band %0d refill %0d current %0d", cycle,
            `DUT.u_sequencer.block_x, `DUT.u_sequencer.block_y, cycle - wait_from, wait_band, wait_refill,
            wait_current);
      end
      state_before = `DUT.u_sequencer.state;

      // Results
      if (motion_estimator_tb.res_valid && motion_estimator_tb.res_ready) begin
        $display("T %0d RESULT block %0d %0d", cycle, motion_estimator_tb.res_data[38:32],
            motion_estimator_tb.res_data[46:40]);
      end
    end
  end

endmodule

bind motion_estimator_tb workload_trace u_workload_trace ();
