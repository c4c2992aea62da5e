// Register file crossings under a skewed link reset
`timescale 1ns / 1ps

module me_registers_crossing_tb;
  import me_pkg::*;

  localparam realtime PCLK_HALF_PERIOD = 5.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime EARLY = 0.020;
  localparam realtime LATE = 0.030;
  localparam realtime CORE_STEP = 1.0;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h00C;
  localparam logic [11:0] FACES_ADDRESS = 12'h010;
  localparam logic [11:0] REF_BASE_ADDRESS = 12'h020;

  // Ports

  logic        pclk = 1'b0;
  logic        rst_n;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  me_config_t  committed;
  logic        commit_request;
  logic        commit_acknowledge;
  logic        snapshot_request;
  logic        snapshot_response;
  logic        status_busy;
  logic        status_pending;
  logic        status_axi_error;
  logic [15:0] status_dropped;
  logic [7:0]  status_faces;
  logic        clear_request;
  logic [1:0]  clear_mask;

  me_registers dut (
    .pclk(pclk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .committed(committed),
    .commit_request(commit_request),
    .commit_acknowledge(commit_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_response(snapshot_response),
    .status_busy(status_busy),
    .status_pending(status_pending),
    .status_axi_error(status_axi_error),
    .status_dropped(status_dropped),
    .status_faces(status_faces),
    .clear_request(clear_request),
    .clear_mask(clear_mask)
  );

  int error_count = 0;
  bit acknowledge_watch = 1'b0;
  bit response_watch = 1'b0;
  logic [26:0] held_snapshot;

  // Core side
  bit          core_link_up = 1'b0;
  bit          core_answers = 1'b1;
  logic        core_pending = 1'b0;
  logic        core_busy = 1'b0;
  logic        core_axi_error = 1'b0;
  logic [15:0] core_dropped = '0;
  logic [7:0]  core_faces = '0;

  initial begin
    forever begin
      #(PCLK_HALF_PERIOD);
      pclk = ~pclk;
    end
  end

  // Reporting

  function automatic void fail(string message);
    error_count++;
    $display("REGISTERS CROSSING FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [26:0] snapshot_fields();
    return {dut.snapshot_busy, dut.snapshot_pending, dut.snapshot_axi_error, dut.snapshot_dropped,
        dut.snapshot_faces};
  endfunction

  // While watched, no pclk edge may find a set pending or a commit lost;
  // reported once
  always @(posedge pclk) begin
    if (acknowledge_watch && (dut.pending_local !== 1'b0 || dut.confirm_armed !== 1'b0 || dut.commit_lost !== 1'b0))
        begin
      fail($sformatf("acknowledge handshake: pending_local %b, confirm_armed %b, COMMIT_LOST %b with no acknowledgement",
          dut.pending_local, dut.confirm_armed, dut.commit_lost));
      acknowledge_watch = 1'b0;
    end
  end

  // While watched, the snapshot fields keep their value or the link reset's 0
  always @(posedge pclk) begin
    if (response_watch && snapshot_fields() !== held_snapshot && snapshot_fields() !== '0) begin
      fail($sformatf("response handshake loaded busy, pending, axi_error, dropped, faces %b %b %b %h %h with no response",
          dut.snapshot_busy, dut.snapshot_pending, dut.snapshot_axi_error, dut.snapshot_dropped, dut.snapshot_faces));
      response_watch = 1'b0;
    end
  end

  // Core model
  // Steps fall between pclk edges. The acknowledgement and the response come
  // back two steps after their request, and the status goes with the response.
  initial begin
    logic [1:0] commit_stages;
    logic [1:0] snapshot_stages;
    commit_acknowledge = 1'b0;
    snapshot_response = 1'b0;
    {status_busy, status_pending, status_axi_error, status_dropped, status_faces} = '0;
    commit_stages = '0;
    snapshot_stages = '0;
    #(CORE_STEP / 2.0);
    forever begin
      if (!core_link_up) begin
        commit_stages = '0;
        snapshot_stages = '0;
        commit_acknowledge = 1'b0;
        snapshot_response = 1'b0;
      end else if (core_answers) begin
        commit_acknowledge = commit_stages[1];
        if (snapshot_response !== snapshot_stages[1]) begin
          {status_busy, status_pending, status_axi_error, status_dropped, status_faces} =
              {core_busy, core_pending, core_axi_error, core_dropped, core_faces};
          snapshot_response = snapshot_stages[1];
        end
        commit_stages = {commit_stages[0], commit_request};
        snapshot_stages = {snapshot_stages[0], snapshot_request};
      end
      #(CORE_STEP);
    end
  end

  // APB, a fixed time after the edge

  task automatic cycles(int count);
    repeat (count) @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
      output logic [31:0] read_data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'b0000;
    cycles(1);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB %s of 0x%03h answered with an error", write ? "write" : "read", address));
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, 4'hF, unused);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    apb_transfer(1'b0, address, '0, '0, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (bits 0x%08h)", name, data, expected, mask));
    end
  endtask

  // Snapshots lag the core by two requests at most
  task automatic settle_snapshot();
    cycles(48);
  endtask

  // A set committed, then taken by the core
  task automatic commit_and_take(int number, string when);
    apb_write(REF_BASE_ADDRESS, 32'(number) << 6);
    apb_write(CONTROL_ADDRESS, 32'h1);
    cycles(4);
    core_pending = 1'b1;
    if (commit_acknowledge !== commit_request || dut.pending_local !== 1'b1) begin
      fail($sformatf("commit %0d not acknowledged %s", number, when));
    end
    if (committed.ref_base !== 26'(number)) begin
      fail($sformatf("committed REF_BASE %h %s, expected %h", committed.ref_base, when, 26'(number)));
    end
    settle_snapshot();
    expect_register(STATUS_ADDRESS, 32'h2, 32'h0000_0707, {"STATUS with a set pending ", when});
    core_pending = 1'b0;
    settle_snapshot();
    expect_register(STATUS_ADDRESS, 32'h0, 32'h0000_0707, {"STATUS after the core took the set ", when});
  endtask

  // Skewed link reset
  // After rst_n alone the link reset asserts with core_rst_n, asynchronously
  // to pclk, so it can reach a handshake's synchronizer and its "seen" flop
  // on either side of one pclk edge. With synchronizer_first the
  // synchronizer's reset falls EARLY before the edge and the port LATE after
  // it; otherwise the port falls EARLY before the edge and the synchronizer's
  // reset is held high until LATE after it. STATUS is read with its setup
  // phase at the next edge, when the two flops still differ.
  task automatic skewed_link_reset(bit response_pair, bit synchronizer_first);
    string pair;
    string order;
    logic [31:0] status;
    pair = response_pair ? "response" : "acknowledge";
    order = synchronizer_first ? "synchronizer first" : "seen first";

    if (commit_request !== 1'b1 || dut.acknowledge_seen !== 1'b1 || dut.pending !== 1'b0) begin
      fail({"commit toggle not at 1 with nothing pending before the skewed link reset, ", order});
    end

    // Snapshot toggle at 1 and well before the next request
    cycles(1);
    while (snapshot_request !== 1'b1 || dut.response_seen !== 1'b1 || dut.snapshot_timer != 4'd3) begin
      cycles(1);
    end
    core_busy = 1'b1;
    core_axi_error = 1'b1;
    core_dropped = 16'h0F0F;
    core_faces = 8'h3C;
    held_snapshot = snapshot_fields();
    {status_busy, status_pending, status_axi_error, status_dropped, status_faces} =
        {1'b1, 1'b1, 1'b1, ~held_snapshot[23:8], ~held_snapshot[7:0]};
    #(2.0 * PCLK_HALF_PERIOD - EARLY - DRIVE_DELAY);
    acknowledge_watch = 1'b1;
    response_watch = 1'b1;
    if (synchronizer_first) begin
      if (response_pair) begin
        force dut.u_response_sync.rst_n = 1'b0;
      end else begin
        force dut.u_acknowledge_sync.rst_n = 1'b0;
      end
    end else begin
      if (response_pair) begin
        force dut.u_response_sync.rst_n = 1'b1;
      end else begin
        force dut.u_acknowledge_sync.rst_n = 1'b1;
      end
      link_rst_n = 1'b0;
      core_rst_n = 1'b0;
    end
    @(posedge pclk);
    #(LATE);
    if (response_pair && dut.response_sync === dut.response_seen) begin
      fail({"the skew left both flops of the response handshake equal, ", order});
    end
    if (!response_pair && dut.acknowledge_sync === dut.acknowledge_seen) begin
      fail({"the skew left both flops of the acknowledge handshake equal, ", order});
    end
    if (synchronizer_first) begin
      link_rst_n = 1'b0;
      core_rst_n = 1'b0;
    end
    release dut.u_response_sync.rst_n;
    release dut.u_acknowledge_sync.rst_n;
    #(DRIVE_DELAY - LATE);
    apb_transfer(1'b0, STATUS_ADDRESS, '0, '0, status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s handshake: STATUS reads 0x%08h in the skewed link reset, PENDING set", pair, status));
    end

    // The core side is cleared by its own link reset meanwhile
    core_link_up = 1'b0;
    core_answers = 1'b0;
    cycles(3);
    core_rst_n = 1'b1;
    cycles(2);
    link_rst_n = 1'b1;
    core_link_up = 1'b1;
    cycles(4);

    // The committed set goes again, unanswered for now, and no snapshot is back
    expect_register(STATUS_ADDRESS, 32'h4, 32'h0000_0707, {pair, " handshake: STATUS after a skewed link reset, ", order});
    expect_register(DROPPED_ADDRESS, 32'h0, 32'hFFFF, {pair, " handshake: DROPPED after a skewed link reset, ", order});
    expect_register(FACES_ADDRESS, 32'h0, 32'hFF, {pair, " handshake: FACES after a skewed link reset, ", order});
    acknowledge_watch = 1'b0;
    response_watch = 1'b0;

    // Core answers again: the resent set and the new status arrive
    core_answers = 1'b1;
    cycles(4);
    core_pending = 1'b1;
    settle_snapshot();
    expect_register(STATUS_ADDRESS, 32'h103, 32'h0000_0707, {"STATUS with the resent set pending, ", order});
    expect_register(DROPPED_ADDRESS, 32'h0F0F, 32'hFFFF, {"DROPPED after the link reset, ", order});
    expect_register(FACES_ADDRESS, 32'h3C, 32'hFF, {"FACES after the link reset, ", order});
    core_pending = 1'b0;
    core_busy = 1'b0;
    core_axi_error = 1'b0;
    core_dropped = 16'h0101;
    core_faces = 8'h11;
    settle_snapshot();
    expect_register(STATUS_ADDRESS, 32'h0, 32'h0000_0707, {"STATUS after the core took the resent set, ", order});
  endtask

  // Main

  initial begin
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    cycles(4);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(3);
    link_rst_n = 1'b1;
    core_link_up = 1'b1;
    cycles(3);

    commit_and_take(1, "after reset");
    core_dropped = 16'h0007;
    core_faces = 8'h05;
    settle_snapshot();
    expect_register(DROPPED_ADDRESS, 32'h7, 32'hFFFF, "DROPPED after reset");

    // Acknowledgement pair, both orders
    // Each skew ends with the resent set taken, so the toggle is at 1 again
    skewed_link_reset(1'b0, 1'b1);
    skewed_link_reset(1'b0, 1'b0);

    // Response pair, both orders
    skewed_link_reset(1'b1, 1'b1);
    skewed_link_reset(1'b1, 1'b0);

    commit_and_take(2, "after the skewed link resets");

    if (error_count == 0) begin
      $display("REGISTERS CROSSING PASS");
    end else begin
      $display("REGISTERS CROSSING FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #50000.0;
    fail("watchdog: bench still running after 50 us");
    $display("REGISTERS CROSSING FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
