// Snapshot handshake times of revision B, bound into the bench, printed at the end of a run
module pad_wait_timeline;
  `define REGISTERS motion_estimator_tb.dut.u_registers
  `define CORE motion_estimator_tb.dut.u_core_crossing

  realtime request_at = 0;
  realtime capture_at = -1;
  realtime previous_capture = -1;
  realtime sticky_at = -1;
  realtime first = 1e9;
  realtime last = 0;
  realtime sync_low = 1e9, sync_high = 0;
  realtime response_low = 1e9, response_high = 0;
  realtime first_stage_low = 1e9, first_stage_high = 0;
  realtime capture_low = 1e9, capture_high = 0;
  realtime capture_spacing = 1e9;
  realtime read_after_capture = 1e9;
  realtime sticky_to_capture = 1e9;
  int requests, captures, reads;

  function automatic bit linked();
    return `REGISTERS.link_rst_n === 1'b1 && `CORE.link_rst_n === 1'b1 && requests > 0;
  endfunction

  // Request toggle, then each step measured from it
  always @(`REGISTERS.snapshot_request) begin
    if (`REGISTERS.link_rst_n === 1'b1) begin
      request_at = $realtime;
      requests++;
    end
  end

  always @(`CORE.snapshot_sync) begin
    if (linked()) begin
      sync_low = $realtime - request_at < sync_low ? $realtime - request_at : sync_low;
      sync_high = $realtime - request_at > sync_high ? $realtime - request_at : sync_high;
    end
  end

  always @(`CORE.snapshot_response) begin
    if (linked()) begin
      response_low = $realtime - request_at < response_low ? $realtime - request_at : response_low;
      response_high = $realtime - request_at > response_high ? $realtime - request_at : response_high;
    end
  end

  always @(`REGISTERS.u_response_sync.first_stage) begin
    if (linked()) begin
      first_stage_low = $realtime - request_at < first_stage_low ? $realtime - request_at : first_stage_low;
      first_stage_high = $realtime - request_at > first_stage_high ? $realtime - request_at : first_stage_high;
    end
  end

  always @(`CORE.pad_wait_sticky) begin
    sticky_at = $realtime;
  end

  // Capture edge, where the snapshot flops load, and STATUS reads after it
  always @(posedge motion_estimator_tb.pclk) begin
    if (linked() && `REGISTERS.snapshot_capture) begin
      captures++;
      capture_at = $realtime;
      capture_low = capture_at - request_at < capture_low ? capture_at - request_at : capture_low;
      capture_high = capture_at - request_at > capture_high ? capture_at - request_at : capture_high;
      if (previous_capture >= 0 && capture_at - previous_capture < capture_spacing) begin
        capture_spacing = capture_at - previous_capture;
      end
      if (sticky_at >= 0 && capture_at - sticky_at < sticky_to_capture) begin
        sticky_to_capture = capture_at - sticky_at;
      end
      previous_capture = capture_at;
    end
    if (linked() && capture_at >= 0 && `REGISTERS.respond && !`REGISTERS.apb_pwrite
        && `REGISTERS.word == 10'h002) begin
      reads++;
      if ($realtime - capture_at < read_after_capture) begin
        read_after_capture = $realtime - capture_at;
      end
    end
  end

  final begin
    $display("TIMELINE requests %0d, captures %0d, STATUS reads %0d", requests, captures, reads);
    $display("TIMELINE request to core sync_out toggle: %0.2f to %0.2f ns", sync_low, sync_high);
    $display("TIMELINE request to response toggle: %0.2f to %0.2f ns", response_low, response_high);
    $display("TIMELINE request to pclk first stage: %0.2f to %0.2f ns", first_stage_low, first_stage_high);
    $display("TIMELINE request to capture edge: %0.2f to %0.2f ns", capture_low, capture_high);
    $display("TIMELINE captures at least %0.2f ns apart", capture_spacing);
    $display("TIMELINE capture edge to the first STATUS read data load: at least %0.2f ns", read_after_capture);
    $display("TIMELINE sticky change to the next capture edge: at least %0.2f ns", sticky_to_capture);
  end

endmodule

bind motion_estimator_tb pad_wait_timeline u_pad_wait_timeline ();
