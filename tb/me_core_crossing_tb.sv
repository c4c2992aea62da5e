// Core crossing under a skewed link reset
`timescale 1ns / 1ps

module me_core_crossing_tb;
  import me_pkg::*;

  localparam realtime CLK_HALF_PERIOD = 0.5;
  localparam realtime DRIVE_DELAY = 0.3;
  localparam realtime EARLY = 0.020;
  localparam realtime LATE = 0.030;

  // Ports

  logic        clk = 1'b0;
  logic        rst_n;
  logic        link_rst_n;
  logic        commit_request;
  me_config_t  committed;
  logic        commit_acknowledge;
  logic        face_start;
  logic        cfg_pending_valid;
  me_config_t  cfg_pending;
  logic        snapshot_request;
  logic        snapshot_response;
  logic        status_busy;
  logic        status_pending;
  logic        status_axi_error;
  logic [15:0] status_dropped;
  logic [7:0]  status_faces;
  logic        clear_request;
  logic [1:0]  clear_mask;
  logic        busy;
  logic [15:0] dropped;
  logic [7:0]  face_count;
  logic        axi_error;
  logic        search_wait;
  logic        fill_band;

  // Named ports, so that a revision with more outputs still builds
  me_core_crossing dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .commit_request(commit_request),
    .committed(committed),
    .commit_acknowledge(commit_acknowledge),
    .face_start(face_start),
    .cfg_pending_valid(cfg_pending_valid),
    .cfg_pending(cfg_pending),
    .snapshot_request(snapshot_request),
    .snapshot_response(snapshot_response),
    .status_busy(status_busy),
    .status_pending(status_pending),
    .status_axi_error(status_axi_error),
    .status_dropped(status_dropped),
    .status_faces(status_faces),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .busy(busy),
    .dropped(dropped),
    .face_count(face_count),
    .axi_error(axi_error),
    .search_wait(search_wait),
    .fill_band(fill_band)
  );

  int error_count = 0;
  bit pending_watch = 1'b0;
  bit snapshot_watch = 1'b0;
  logic [26:0] held_snapshot;
  logic held_response;

  initial begin
    forever begin
      #(CLK_HALF_PERIOD);
      clk = ~clk;
    end
  end

  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("CORE CROSSING FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // While watched, no clk edge may find a set pending; reported once
  always @(posedge clk) begin
    if (pending_watch && cfg_pending_valid !== 1'b0) begin
      fail($sformatf("cfg_pending_valid is %b with no commit since the face took the last set (cfg_pending %h)",
          cfg_pending_valid, cfg_pending));
      pending_watch = 1'b0;
    end
  end

  function automatic logic [26:0] snapshot_fields();
    return {status_busy, status_pending, status_axi_error, status_dropped, status_faces};
  endfunction

  // While watched, no clk edge may find a snapshot field reloaded or a rising
  // snapshot_response; reported once
  always @(posedge clk) begin
    if (snapshot_watch) begin
      if (snapshot_fields() !== held_snapshot) begin
        fail($sformatf("snapshot handshake reloaded busy, pending, axi_error, dropped, faces with no request: %b %b %b %h %h, held %b %b %b %h %h",
            status_busy, status_pending, status_axi_error, status_dropped, status_faces,
            held_snapshot[26], held_snapshot[25], held_snapshot[24], held_snapshot[23:8], held_snapshot[7:0]));
        snapshot_watch = 1'b0;
      end else if (snapshot_response === 1'b1 && held_response !== 1'b1) begin
        fail("snapshot handshake: snapshot_response rose with no request");
        snapshot_watch = 1'b0;
      end
      held_response = snapshot_response;
    end
  end

  // Stimulus, a fixed time after the edge

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  function automatic me_config_t numbered_set(int number);
    me_config_t set;
    set = '0;
    set.ref_base = 26'(64 * number + 1);
    set.stride = 10'd30;
    set.row_first = 7'(number);
    set.row_last = 7'(number + 1);
    set.col_first = 7'(2 * number);
    set.col_last = 7'(2 * number + 3);
    set.nbr_base[0] = 26'(number + 7);
    set.nbr_mode[3] = 3'(number);
    return set;
  endfunction

  // The register file side: new set, toggle, then wait for the acknowledgement
  task automatic commit_set(me_config_t set, string when);
    committed = set;
    cycles(1);
    commit_request = ~commit_request;
    cycles(6);
    if (commit_acknowledge !== commit_request) begin
      fail({"commit not acknowledged ", when});
    end
    if (cfg_pending_valid !== 1'b1 || cfg_pending !== set) begin
      fail($sformatf("set %h not pending %s: valid %b, pending %h", set, when, cfg_pending_valid, cfg_pending));
    end
  endtask

  task automatic take_set(string when);
    face_start = 1'b1;
    cycles(1);
    face_start = 1'b0;
    cycles(1);
    if (cfg_pending_valid !== 1'b0) begin
      fail({"set still pending after the face start ", when});
    end
  endtask

  task automatic expect_snapshot_pending(logic expected, string when);
    snapshot_request = ~snapshot_request;
    cycles(6);
    if (snapshot_response !== snapshot_request) begin
      fail({"snapshot not answered ", when});
    end
    if (status_pending !== expected) begin
      fail($sformatf("snapshot PENDING %b %s, expected %b", status_pending, when, expected));
    end
  endtask

  task automatic take_snapshot(string when);
    snapshot_request = ~snapshot_request;
    cycles(6);
    if (snapshot_response !== snapshot_request) begin
      fail({"snapshot not answered ", when});
    end
    if (snapshot_fields() !== {busy, cfg_pending_valid, dut.axi_error_sticky, dropped, face_count}) begin
      fail($sformatf("snapshot %h %s does not hold the core status %h", snapshot_fields(), when,
          {busy, cfg_pending_valid, dut.axi_error_sticky, dropped, face_count}));
    end
  endtask

  // Skewed link reset
  // After presetn alone the link reset asserts asynchronously to clk, so it
  // can reach u_commit_sync and the acknowledgement flop on either side of one
  // clk edge. With synchronizer_first the synchronizer's reset falls EARLY
  // before the edge and the port LATE after it; otherwise the port falls EARLY
  // before the edge and the synchronizer's reset is held high until LATE after
  // it. The commit toggle is at 1 and its set already taken, so nothing may
  // become pending.
  task automatic skewed_link_reset(bit synchronizer_first);
    string order;
    order = synchronizer_first ? "synchronizer first" : "acknowledgement first";
    @(posedge clk);
    #(2.0 * CLK_HALF_PERIOD - EARLY);
    pending_watch = 1'b1;
    if (synchronizer_first) begin
      force dut.u_commit_sync.rst_n = 1'b0;
    end else begin
      force dut.u_commit_sync.rst_n = 1'b1;
      link_rst_n = 1'b0;
    end
    @(posedge clk);
    #(LATE);
    if (dut.commit_sync === commit_acknowledge) begin
      fail({"the skew left both flops of the commit handshake equal, ", order});
    end
    if (synchronizer_first) begin
      link_rst_n = 1'b0;
    end
    release dut.u_commit_sync.rst_n;
    #(DRIVE_DELAY - LATE);
    if (dut.u_commit_sync.rst_n !== 1'b0 || link_rst_n !== 1'b0) begin
      fail({"link reset not low at both flops after the skew, ", order});
    end

    // The register file side is cleared by its own link reset meanwhile
    cycles(3);
    commit_request = 1'b0;
    snapshot_request = 1'b0;
    cycles(4);
    link_rst_n = 1'b1;
    cycles(8);
    expect_snapshot_pending(1'b0, {"after a skewed link reset, ", order});
    pending_watch = 1'b0;
  endtask

  // Skewed link reset, snapshot handshake
  // The same skew between u_snapshot_sync and snapshot_response, with the
  // snapshot toggle at 1 and every status input changed since that snapshot.
  // The status fields have no reset, so none of them may be reloaded.
  task automatic skewed_snapshot_reset(bit synchronizer_first);
    string order;
    order = synchronizer_first ? "synchronizer first" : "response first";
    if (snapshot_request !== 1'b1 || snapshot_response !== 1'b1) begin
      fail({"snapshot toggle not at 1 before the skewed link reset, ", order});
    end
    @(posedge clk);
    #(2.0 * CLK_HALF_PERIOD - EARLY);
    held_snapshot = snapshot_fields();
    held_response = snapshot_response;
    snapshot_watch = 1'b1;
    if (synchronizer_first) begin
      force dut.u_snapshot_sync.rst_n = 1'b0;
    end else begin
      force dut.u_snapshot_sync.rst_n = 1'b1;
      link_rst_n = 1'b0;
    end
    @(posedge clk);
    #(LATE);
    if (dut.snapshot_sync === snapshot_response) begin
      fail({"the skew left both flops of the snapshot handshake equal, ", order});
    end
    if (synchronizer_first) begin
      link_rst_n = 1'b0;
    end
    release dut.u_snapshot_sync.rst_n;
    #(DRIVE_DELAY - LATE);
    if (dut.u_snapshot_sync.rst_n !== 1'b0 || link_rst_n !== 1'b0) begin
      fail({"link reset not low at both flops after the snapshot skew, ", order});
    end

    cycles(3);
    commit_request = 1'b0;
    snapshot_request = 1'b0;
    cycles(4);
    link_rst_n = 1'b1;
    cycles(8);
    if (snapshot_response !== 1'b0) begin
      fail({"snapshot_response not cleared by the link reset, ", order});
    end
    snapshot_watch = 1'b0;
    take_snapshot({"after a skewed snapshot link reset, ", order});
  endtask

  // Main

  initial begin
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    commit_request = 1'b0;
    committed = '0;
    face_start = 1'b0;
    snapshot_request = 1'b0;
    clear_request = 1'b0;
    clear_mask = '0;
    busy = 1'b0;
    dropped = '0;
    face_count = '0;
    axi_error = 1'b0;
    search_wait = 1'b0;
    fill_band = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(3);
    link_rst_n = 1'b1;
    cycles(3);

    // One set committed and taken, so the toggle is at 1
    commit_set(numbered_set(1), "after reset");
    expect_snapshot_pending(1'b1, "with a set pending");
    take_set("of the first set");
    expect_snapshot_pending(1'b0, "after the face took the first set");

    // Synchronizer reset before the edge, acknowledgement reset after it
    skewed_link_reset(1'b1);
    commit_set(numbered_set(2), "after the first skewed link reset");
    take_set("of the second set");

    // Acknowledgement reset before the edge, synchronizer reset after it
    skewed_link_reset(1'b0);
    commit_set(numbered_set(3), "after the second skewed link reset");
    expect_snapshot_pending(1'b1, "with the third set pending");
    take_set("of the third set");

    // Snapshot toggle at 1, then new status with a set pending
    if (snapshot_request === 1'b1) begin
      take_snapshot("before the snapshot skew");
    end
    take_snapshot("at toggle 1");
    busy = 1'b1;
    dropped = 16'h1234;
    face_count = 8'h56;
    axi_error = 1'b1;
    cycles(1);
    axi_error = 1'b0;
    commit_set(numbered_set(4), "before the snapshot skew");

    // Synchronizer reset before the edge, response reset after it
    skewed_snapshot_reset(1'b1);
    take_set("of the fourth set");
    busy = 1'b0;
    dropped = 16'h4321;
    face_count = 8'h65;

    // Response reset before the edge, synchronizer reset after it
    skewed_snapshot_reset(1'b0);

    if (error_count == 0) begin
      $display("CORE CROSSING PASS");
    end else begin
      $display("CORE CROSSING FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #10000.0;
    fail("watchdog: bench still running after 10 us");
    $display("CORE CROSSING FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
