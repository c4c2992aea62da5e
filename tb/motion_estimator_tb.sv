`timescale 1ns / 1ps

// Self-checking bench of the motion estimator. An AXI4 memory answers the
// engine's reads from a picture computed from the address, a source sends
// current blocks built from displaced reference content, and every result is
// compared bit for bit with the reference model. Each run, chosen with
// +test=NAME, drives one scenario through the APB registers and both resets.
module motion_estimator_tb;
  import me_model_pkg::*;
  import me_bench_pkg::*;

  localparam realtime PCLK_HALF_PERIOD = 5.0;
  localparam realtime PCLK_PHASE = 3.37;
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam int MAX_OUTSTANDING = 16;
  localparam int PATIENCE_CYCLES = 150000;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPPED = 12'h00C;
  localparam bit [11:0] REG_FACES = 12'h010;
  localparam bit [11:0] REG_REF_BASE = 12'h020;
  localparam bit [11:0] REG_STRIDE = 12'h024;
  localparam bit [11:0] REG_ROWS = 12'h028;
  localparam bit [11:0] REG_COLS = 12'h02C;
  localparam bit [11:0] REG_NBR_BASE = 12'h030;
  localparam bit [11:0] REG_NBR_MODE = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h4D45_0001;
  localparam bit [31:0] STATUS_BUSY = 32'h001;
  localparam bit [31:0] STATUS_PENDING = 32'h002;
  localparam bit [31:0] STATUS_AXI_ERROR = 32'h100;
  localparam bit [31:0] STATUS_COMMIT_LOST = 32'h400;

  // Ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_arvalid;
  logic axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic cur_valid;
  logic cur_ready;
  logic [127:0] cur_data;
  logic cur_last;
  logic cur_first;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  motion_estimator dut (.*);

  // Run state

  string test_name;
  realtime clock_period;
  longint cycle = 0;
  longint run_limit_cycles = 0;
  int error_count = 0;
  int progress_count = 0;
  bit checks_armed = 1'b0;

  picture_memory memory;
  block_maker maker;
  me_config_t configurations[$];

  // Clocks

  initial begin
    clock_period = 1.0;
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_HALF_PERIOD);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (run_limit_cycles > 0 && cycle > run_limit_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", run_limit_cycles));
      finish_run();
    end
  end

  // Reporting

  // Each kind of failure, its numbers aside, is printed three times at most
  int failure_kinds[string];

  function automatic void fail(string message);
    string kind;
    error_count++;
    kind = "";
    foreach (message[index]) begin
      if (message[index] < "0" || message[index] > "9") begin
        kind = {kind, string'(message[index])};
      end
    end
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3) begin
      $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic string result_text(bit [63:0] word);
    return $sformatf("block (%0d, %0d) face %0d mv (%0d, %0d) sad %0d [%h]", word[38:32], word[46:40], word[55:48],
        $signed(word[23:16]), $signed(word[31:24]), word[15:0], word);
  endfunction

  // AXI4 read memory

  typedef struct packed {
    int unsigned address;
    int beats;
    longint ready_cycle;
    int sequence_number;
  } read_burst_t;

  read_burst_t read_bursts[$];
  int read_beat;
  longint read_hold_until;
  int axi_latency;
  int axi_jitter;
  int arready_percent;
  int rgap_percent;
  longint arready_off_from;
  longint arready_off_to;
  int stall_burst;
  int stall_cycles;
  bit stall_done;
  int bursts_accepted;
  int beats_returned;
  int error_beats;
  int max_outstanding;
  bit active_face_valid;
  me_config_t active_configuration;

  function automatic bit inside_active_faces(int unsigned address);
    int unsigned bases[5];
    bases[0] = active_configuration.ref_base;
    for (int side = 0; side < 4; side++) begin
      bases[side + 1] = active_configuration.nbr_base[side];
    end
    foreach (bases[index]) begin
      int unsigned offset;
      offset = address - bases[index];
      if (offset < FACE_SIZE * active_configuration.stride && offset % active_configuration.stride < FACE_SIZE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_read_request(int unsigned address, int unsigned length);
    string request;
    request = $sformatf("read 0x%08h arlen %0d", address, length);
    if (length > 7) begin
      fail({request, ": more than 8 beats"});
    end
    if (address % 8 != 0) begin
      fail({request, ": not 8-byte aligned"});
    end
    if (address % 64 + 8 * (length + 1) > 64) begin
      fail({request, ": crosses a 64-byte boundary"});
    end
    if (read_bursts.size() >= MAX_OUTSTANDING) begin
      fail({request, ": more than 16 bursts outstanding"});
    end
    if (!active_face_valid) begin
      fail({request, ": no face has started since the core reset"});
      return;
    end
    for (int beat = 0; beat <= int'(length) && beat < 8; beat++) begin
      if (!inside_active_faces(address + 8 * beat)) begin
        fail($sformatf("%s: beat %0d is outside the five faces of the active configuration (reference 0x%08h)",
            request, beat, active_configuration.ref_base));
        return;
      end
    end
  endfunction

  function automatic bit [63:0] beat_data(int unsigned address);
    bit [63:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[8 * lane +: 8] = memory.stored_byte(address + lane);
    end
    return data;
  endfunction

  function automatic bit beat_error(int unsigned address);
    for (int lane = 0; lane < 8; lane++) begin
      if (memory.is_error(address + lane)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // The interconnect shares the core reset and drops what is in flight
      read_bursts.delete();
      read_beat = 0;
      active_face_valid = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'b00;
    end else begin

      // Returned beat
      if (axi_rvalid && axi_rready) begin
        read_beat++;
        beats_returned++;
        if (!stall_done && stall_burst > 0 && read_bursts[0].sequence_number >= stall_burst
            && (!axi_rlast || read_bursts[0].sequence_number >= stall_burst + 16)) begin
          read_hold_until = cycle + stall_cycles;
          stall_done = 1'b1;
        end
        if (axi_rlast) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end

      // Accepted request
      if (axi_arvalid && axi_arready) begin
        read_burst_t burst;
        check_read_request(axi_araddr, axi_arlen);
        burst.address = axi_araddr;
        burst.beats = axi_arlen > 7 ? 8 : int'(axi_arlen) + 1;
        burst.ready_cycle = cycle + axi_latency + (axi_jitter > 0 ? $urandom_range(axi_jitter) : 0);
        burst.sequence_number = ++bursts_accepted;
        read_bursts.push_back(burst);
        if (read_bursts.size() > max_outstanding) begin
          max_outstanding = read_bursts.size();
        end
      end

      // Next beat, held while not taken
      if (!(axi_rvalid && !axi_rready)) begin
        if (read_bursts.size() > 0 && read_bursts[0].ready_cycle <= cycle && cycle >= read_hold_until
            && !(rgap_percent > 0 && $urandom_range(99) < rgap_percent)) begin
          int unsigned address;
          bit error;
          address = read_bursts[0].address + 8 * read_beat;
          error = beat_error(address);
          axi_rdata <= beat_data(address);
          axi_rresp <= error ? (error_beats % 2 == 0 ? 2'b10 : 2'b11) : 2'b00;
          axi_rlast <= read_beat == read_bursts[0].beats - 1;
          axi_rvalid <= 1'b1;
          if (error) begin
            error_beats++;
          end
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {$urandom, $urandom};
          axi_rresp <= 2'($urandom);
          axi_rlast <= 1'($urandom);
        end
      end

      axi_arready <= !(cycle >= arready_off_from && cycle < arready_off_to) && $urandom_range(99) < arready_percent;
    end
  end

  // Current-block source

  stream_beat_t beat_queue[$];
  stream_beat_t offered_beat;
  bit beat_offered;
  int bubble_percent;
  int bubble_max;
  int bubble_left;
  int beats_accepted;
  int faces_started;
  longint first_face_cycle;
  bit core_configured;
  bit configuration_unused;

  always @(posedge clk) begin
    if (beat_offered && cur_valid && cur_ready) begin
      take_beat(offered_beat);
      beat_offered = 1'b0;
      if (bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
        bubble_left = $urandom_range(bubble_max, 1);
      end
    end
    if (!beat_offered && beat_queue.size() > 0) begin
      if (bubble_left > 0) begin
        bubble_left--;
      end else begin
        offered_beat = beat_queue.pop_front();
        beat_offered = 1'b1;
      end
    end

    // Lines not offered carry noise
    cur_valid <= beat_offered;
    cur_data <= beat_offered ? offered_beat.data : {$urandom, $urandom, $urandom, $urandom};
    cur_first <= beat_offered ? offered_beat.first : 1'($urandom);
    cur_last <= beat_offered ? offered_beat.last : 1'($urandom);
  end

  function automatic void take_beat(stream_beat_t beat);
    progress_count++;
    beats_accepted++;
    if (!core_configured) begin
      fail($sformatf("beat accepted (block %0d row %0d) before the core could hold a configuration",
          beat.block_number, beat.row));
    end
    if (beat.starts_face) begin
      if (!configuration_unused) begin
        fail("face started without a configuration that no face has used");
      end
      configuration_unused = 1'b0;
      active_configuration = configurations[beat.configuration];
      active_face_valid = 1'b1;
      face_start_cycle[faces_started] = cycle;
      faces_started++;
      if (first_face_cycle < 0) begin
        first_face_cycle = cycle;
      end
    end
    if (beat.checked) begin
      expected_results.push_back(beat.result);
    end
  endfunction

  // Result sink

  bit [63:0] expected_results[$];
  int res_ready_percent;
  longint res_hold_from;
  longint res_hold_to;
  int results_checked;
  longint last_result_cycle;
  longint face_start_cycle[int];
  longint face_end_cycle[int];
  longint result_cycles[$];

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      progress_count++;
      last_result_cycle = cycle;
      result_cycles.push_back(cycle);
      face_end_cycle[faces_started - 1] = cycle;
      if (expected_results.size() == 0) begin
        fail({"result with no block waiting for one: ", result_text(res_data)});
      end else begin
        bit [63:0] expected;
        expected = expected_results.pop_front();
        results_checked++;
        if (res_data !== expected) begin
          fail($sformatf("result %0d mismatch: expected %s, got %s", results_checked, result_text(expected),
              result_text(res_data)));
        end
      end
    end
    res_ready <= !(cycle >= res_hold_from && cycle < res_hold_to) && $urandom_range(99) < res_ready_percent;
  end

  // Handshake and reset rules

  int core_edges_since_release = 0;
  int apb_edges_since_release = 0;
  bit ar_waiting;
  bit [39:0] ar_held;
  bit res_waiting;
  bit [63:0] res_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges_since_release <= 0;
    end else if (core_edges_since_release < 2) begin
      core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_edges_since_release <= 0;
    end else if (apb_edges_since_release < 2) begin
      apb_edges_since_release <= apb_edges_since_release + 1;
    end
  end

  function automatic void check_quiet_outputs();
    if (!checks_armed) begin
      return;
    end
    if ((!rst_n || core_edges_since_release < 2) && (axi_arvalid || axi_rready || cur_ready || res_valid)) begin
      fail($sformatf("core handshake output high in reset: arvalid %b rready %b cur_ready %b res_valid %b",
          axi_arvalid, axi_rready, cur_ready, res_valid));
    end
    if ((!presetn || apb_edges_since_release < 2) && apb_pready) begin
      fail("apb_pready high in reset");
    end
  endfunction

  always @(negedge clk) begin
    check_quiet_outputs();
  end

  always @(negedge pclk) begin
    check_quiet_outputs();
  end

  always @(negedge rst_n or negedge presetn) begin
    #0.01;
    check_quiet_outputs();
  end

  // A valid output, once raised, holds with its payload until the transfer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_waiting <= 1'b0;
      res_waiting <= 1'b0;
    end else begin
      if (ar_waiting && (!axi_arvalid || {axi_araddr, axi_arlen} != ar_held)) begin
        fail($sformatf("read request 0x%08h arlen %0d withdrawn or changed before it was accepted",
            ar_held[39:8], ar_held[7:0]));
      end
      if (res_waiting && (!res_valid || res_data != res_held)) begin
        fail({"result withdrawn or changed before it was taken: ", result_text(res_held)});
      end
      if ($isunknown({axi_arvalid, axi_rready, cur_ready, res_valid})
          || axi_arvalid && $isunknown({axi_araddr, axi_arlen}) || res_valid && $isunknown(res_data)) begin
        fail("core output unknown after reset");
      end
      ar_waiting <= axi_arvalid && !axi_arready;
      ar_held <= {axi_araddr, axi_arlen};
      res_waiting <= res_valid && !res_ready;
      res_held <= res_data;
    end
  end

  // APB4 driver

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit expect_error;
    int allowed_waits;
    bit at_once;
    bit check;
    bit [31:0] mask;
    string name;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued;
  int apb_done;
  bit apb_committed;

  // Parked bus: reads drive parked_data on apb_pwdata, and between transfers
  // the address stays while pwrite and pwdata take the parked values
  bit bus_parked;
  bit parked_write;
  bit [31:0] parked_data;

  // One process drives the bus for every caller. Inputs change a fixed time
  // after the pclk edge and outputs are sampled at the edge, so that no
  // simulator can order the two the other way.
  initial begin : apb_driver
    forever begin
      apb_request_t request;
      int waits;
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      if (!request.at_once) begin
        @(posedge pclk);
        #(APB_DRIVE_DELAY);
      end

      // Setup and access phases
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : bus_parked ? parked_data : $urandom;
      apb_pstrb = request.write ? request.strobe : 4'b0000;
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      apb_penable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (!apb_pready && waits <= request.allowed_waits + 20) begin
        waits++;
        @(posedge pclk);
      end

      // Response
      if (waits > request.allowed_waits) begin
        fail($sformatf("APB %s of 0x%03h took %0d wait states", request.write ? "write" : "read", request.address,
            waits));
      end
      if (apb_pslverr != request.expect_error) begin
        fail($sformatf("APB %s of 0x%03h: pslverr %b, expected %b", request.write ? "write" : "read",
            request.address, apb_pslverr, request.expect_error));
      end
      if (request.check && (apb_prdata & request.mask) != (request.data & request.mask)) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (bits 0x%08h)", request.name, apb_prdata, request.data,
            request.mask));
      end
      #(APB_DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pstrb = 4'($urandom);
      if (bus_parked) begin
        apb_pwrite = parked_write;
        apb_pwdata = parked_data;
      end else begin
        apb_pwrite = 1'($urandom);
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
      end
      apb_done++;
    end
  end

  task automatic park_bus(bit write, bit [31:0] data);
    bus_parked = 1'b1;
    parked_write = write;
    parked_data = data;
  endtask

  task automatic unpark_bus();
    bus_parked = 1'b0;
  endtask

  task automatic apb_transfer(apb_request_t request);
    apb_requests.push_back(request);
    apb_issued++;
    wait (apb_done == apb_issued);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit expect_error = 1'b0,
      int allowed_waits = 0, bit at_once = 1'b0);
    apb_request_t request;
    request = '{write: 1'b1, address: address, data: data, strobe: strobe, expect_error: expect_error,
        allowed_waits: allowed_waits, at_once: at_once, check: 1'b0, mask: 0, name: ""};
    apb_transfer(request);
  endtask

  task automatic apb_read(bit [11:0] address, bit expect_error = 1'b0, int allowed_waits = 0, bit at_once = 1'b0);
    apb_request_t request;
    request = '{write: 1'b0, address: address, data: 0, strobe: 0, expect_error: expect_error,
        allowed_waits: allowed_waits, at_once: at_once, check: 1'b0, mask: 0, name: ""};
    apb_transfer(request);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name, bit [31:0] mask = '1,
      int allowed_waits = 0, bit at_once = 1'b0);
    apb_request_t request;
    request = '{write: 1'b0, address: address, data: expected, strobe: 0, expect_error: 1'b0,
        allowed_waits: allowed_waits, at_once: at_once, check: 1'b1, mask: mask, name: name};
    apb_transfer(request);
  endtask

  // Status, DROPPED and FACES are snapshots that lag the core by up to 40 pclk periods
  task automatic settle_snapshot();
    repeat (64) @(posedge pclk);
  endtask

  task automatic expect_status(bit [31:0] expected, bit [31:0] mask, string when);
    expect_register(REG_STATUS, expected, {"STATUS ", when}, mask);
  endtask

  function automatic bit [31:0] range_word(int unsigned first, int unsigned last);
    return {9'b0, 7'(last), 9'b0, 7'(first)};
  endfunction

  // The twelve configuration registers, queued at once
  task automatic write_shadow(me_config_t configuration);
    bit [31:0] words[12];
    words[0] = configuration.ref_base;
    words[1] = configuration.stride;
    words[2] = range_word(configuration.row_first, configuration.row_last);
    words[3] = range_word(configuration.col_first, configuration.col_last);
    for (int side = 0; side < 4; side++) begin
      words[4 + side] = configuration.nbr_base[side];
      words[8 + side] = 32'(configuration.nbr_mode[side]);
    end
    foreach (words[index]) begin
      apb_requests.push_back('{write: 1'b1, address: REG_REF_BASE + 12'(4 * index), data: words[index], strobe: 4'hF,
          expect_error: 1'b0, allowed_waits: 0, at_once: 1'b0, check: 1'b0, mask: 0, name: ""});
    end
    apb_issued += 12;
    wait (apb_done == apb_issued);
  endtask

  // The bench only writes a commit that it knows to be lost while a
  // configuration is pending or a commit is under way
  task automatic commit(bit expect_lost = 1'b0, bit [3:0] strobe = 4'hF);
    apb_write(REG_CONTROL, 32'h1, strobe);
    if (!expect_lost) begin
      note_commit();
    end
  endtask

  function automatic void note_commit();
    apb_committed = 1'b1;
    if (rst_n) begin
      core_configured = 1'b1;
      configuration_unused = 1'b1;
    end
  endfunction

  // Waits for a snapshot first, so that a face that has just taken the last
  // configuration no longer shows it as pending
  task automatic commit_configuration(int index);
    write_shadow(configurations[index]);
    settle_snapshot();
    commit();
  endtask

  // After the core reset the register file sends its committed copy again,
  // which cannot reach the core before two pclk edges have passed
  initial begin
    forever begin
      @(posedge rst_n);
      repeat (2) @(posedge pclk);
      if (rst_n && apb_committed) begin
        core_configured = 1'b1;
        configuration_unused = 1'b1;
      end
    end
  end

  // Transfers queued back to back
  // A request with at_once starts its setup phase in the cycle after the
  // transfer before it, so a chain of them leaves no idle cycle.
  function automatic apb_request_t transfer(bit write, bit [11:0] address, bit [31:0] data, bit at_once);
    return '{write: write, address: address, data: data, strobe: write ? 4'hF : 4'h0, expect_error: 1'b0,
        allowed_waits: 0, at_once: at_once, check: 1'b0, mask: 0, name: ""};
  endfunction

  task automatic apb_chain(apb_request_t requests[$]);
    foreach (requests[index]) begin
      apb_requests.push_back(requests[index]);
    end
    apb_issued += requests.size();
    wait (apb_done == apb_issued);
  endtask

  // Commit watch
  // While armed, every STATUS read must show COMMIT_BUSY or PENDING: a commit
  // is on its way or its set waits for a face. After a core reset STATUS reads
  // 0 at first, so there the watch arms at the first read that shows either.
  localparam bit [31:0] STATUS_COMMIT_BUSY = 32'h004;
  localparam int WATCH_OFF = 0;
  localparam int WATCH_FROM_FIRST = 1;
  localparam int WATCH_ON = 2;
  int commit_watch = WATCH_OFF;

  always @(posedge pclk) begin
    if (commit_watch != WATCH_OFF && apb_psel && apb_penable && apb_pready && !apb_pwrite
        && apb_paddr[11:2] == REG_STATUS[11:2]) begin
      if ((apb_prdata & (STATUS_PENDING | STATUS_COMMIT_BUSY)) != 0) begin
        commit_watch = WATCH_ON;
      end else if (commit_watch == WATCH_ON) begin
        fail($sformatf("STATUS reads 0x%03h between a commit and the face that takes its set", apb_prdata));
      end
    end
  end

  // Read rows
  // While armed, every read must lie in the rows of one face between
  // read_y_first and read_y_last, those around the slice of the set expected.
  bit read_rows_watched = 1'b0;
  int read_y_first;
  int read_y_last;

  always @(posedge clk) begin
    if (read_rows_watched && rst_n && axi_arvalid && axi_arready) begin
      int face;
      int x;
      int y;
      if (!memory.locate(axi_araddr, face, x, y) || y < read_y_first || y > read_y_last) begin
        fail($sformatf("read at address %0d (row %0d) outside rows %0d to %0d of the set that the face should take",
            axi_araddr, y, read_y_first, read_y_last));
      end
    end
  end

  // Stimulus

  function automatic int add_configuration(me_config_t configuration);
    configurations.push_back(configuration);
    return configurations.size() - 1;
  endfunction

  function automatic void queue_face(int index, int face_number, int style, int seed, int first_again = -1);
    beat_queue = {beat_queue, maker.face_beats(configurations[index], index, face_number, style, seed, first_again)};
  endfunction

  function automatic void queue_stray_beats(int count, int seed);
    beat_queue = {beat_queue, maker.stray_beats(count, seed)};
  endfunction

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_drained(string what);
    int seen;
    longint quiet_since;
    seen = progress_count;
    quiet_since = cycle;
    while (beat_queue.size() > 0 || beat_offered || expected_results.size() > 0) begin
      @(posedge clk);
      if (progress_count != seen) begin
        seen = progress_count;
        quiet_since = cycle;
      end else if (cycle - quiet_since > PATIENCE_CYCLES) begin
        fail($sformatf("%s: no beat taken and no result for %0d cycles (%0d beats and %0d results outstanding)",
            what, PATIENCE_CYCLES, beat_queue.size() + int'(beat_offered), expected_results.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_faces_started(int count);
    longint start;
    start = cycle;
    while (faces_started < count) begin
      @(posedge clk);
      if (cycle - start > PATIENCE_CYCLES) begin
        fail($sformatf("face %0d did not start", count - 1));
        finish_run();
      end
    end
  endtask

  // Core reset in mid-traffic, asserted between clock edges: results and
  // reads in flight are lost
  task automatic assert_core_reset();
    #(clock_period * 0.3);
    enter_core_reset();
  endtask

  function automatic void enter_core_reset();
    rst_n = 1'b0;
    expected_results.delete();
    core_configured = 1'b0;
    configuration_unused = 1'b0;
  endfunction

  task automatic release_core_reset();
    #(clock_period * 0.55);
    rst_n = 1'b1;
  endtask

  // Keeps what is left of the block being offered and the next keep_blocks
  // blocks, all as stray beats, and forgets the rest of the stream
  function automatic void drop_stream(int keep_blocks);
    int keep;
    keep = beat_offered ? BLOCK_SIZE - 1 - offered_beat.row : 0;
    keep += BLOCK_SIZE * keep_blocks;
    while (beat_queue.size() > keep) begin
      void'(beat_queue.pop_back());
    end
    offered_beat.checked = 1'b0;
    offered_beat.starts_face = 1'b0;
    foreach (beat_queue[index]) begin
      beat_queue[index].checked = 1'b0;
      beat_queue[index].starts_face = 1'b0;
      beat_queue[index].first = 1'b0;
    end
  endfunction

  // Runs

  task automatic setup_memory(int unsigned stride);
    memory = new(stride);
    maker = new(memory);
  endtask

  task automatic test_workload();
    int slices[5];
    int blocks;
    longint cycles;
    setup_memory(2048);
    axi_latency = 500;
    axi_jitter = 120;
    rgap_percent = 3;
    void'($value$plusargs("latency=%d", axi_latency));
    void'($value$plusargs("jitter=%d", axi_jitter));
    run_limit_cycles = 600000;

    // One face per block row 0, 2, 60, 117 and 119, each a run of columns
    // from a face edge or corner
    slices[0] = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 0, 0, 0, 23));
    slices[1] = add_configuration(cube::cube_config(CUBE_RIGHT, 2048, 2, 2, 0, 23));
    slices[2] = add_configuration(cube::cube_config(CUBE_BACK, 2048, 60, 60, 80, 119));
    slices[3] = add_configuration(cube::cube_config(CUBE_LEFT, 2048, 117, 117, 0, 23));
    slices[4] = add_configuration(cube::cube_config(CUBE_BOTTOM, 2048, 119, 119, 100, 119));
    blocks = 0;
    foreach (slices[face]) begin
      queue_face(slices[face], face, STYLE_MIXED, 100 + face);
      blocks += slice_block_count(configurations[slices[face]]);
    end

    // Each next configuration is committed once the face before has taken its own
    commit_configuration(slices[0]);
    for (int face = 1; face < 5; face++) begin
      wait_faces_started(face);
      commit_configuration(slices[face]);
    end
    wait_until_drained("workload");
    foreach (slices[face]) begin
      $display("workload face %0d: %0d blocks of block row %0d, %0d cycles from its start to its last result",
          face, slice_block_count(configurations[slices[face]]), configurations[slices[face]].row_first,
          face_end_cycle[face] - face_start_cycle[face]);
    end
    cycles = last_result_cycle - first_face_cycle;
    $display("workload: %0d blocks in %0d cycles from the first face start to the last result", blocks, cycles);
    $display("FIGURE cycles_per_block %0d", (cycles + blocks / 2) / blocks);
  endtask

  // One interior block row, where the window is filled ahead of the search
  // and the fill writes between its reads. The figure counts from the first
  // result to the last, so it leaves out the wait for the first window.
  // The winners fall on each candidate column in turn, because write slots
  // land inside candidates here, and a column that summed a slot's empty read
  // would lose its winner.
  task automatic test_interior();
    int slice;
    int blocks;
    longint cycles;
    setup_memory(2048);
    axi_latency = 500;
    axi_jitter = 120;
    rgap_percent = 3;
    run_limit_cycles = 200000;
    slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 60, 60, 40, 79));
    blocks = slice_block_count(configurations[slice]);
    queue_face(slice, 0, STYLE_COLUMNS, 1000);
    commit_configuration(slice);
    wait_until_drained("interior");
    cycles = result_cycles[blocks - 1] - result_cycles[0];
    $display("interior: %0d blocks of block row 60, first result %0d cycles after the face start, last %0d cycles later",
        blocks, result_cycles[0] - first_face_cycle, cycles);
    $display("FIGURE cycles_per_block_interior %0d", (cycles + (blocks - 1) / 2) / (blocks - 1));
  endtask

  task automatic test_stream();
    int slice;
    setup_memory(1984);
    axi_latency = 60;
    axi_jitter = 60;
    arready_percent = 60;
    rgap_percent = 20;
    bubble_percent = 40;
    bubble_max = 6;
    res_ready_percent = 30;
    run_limit_cycles = 200000;
    slice = add_configuration(cube::cube_config(CUBE_LEFT, 1984, 30, 31, 0, 5));

    // Stray blocks before any configuration wait, then are dropped
    queue_stray_beats(2 * BLOCK_SIZE + 5, 7);
    wait_cycles(3000);
    if (beats_accepted != 0) begin
      fail("beats taken before any configuration was committed");
    end
    expect_register(REG_DROPPED, 0, "DROPPED before the commit");

    // cur_first again on block 4 is an ordinary beat inside the face
    queue_face(slice, 0, STYLE_MIXED, 200, 4);
    commit_configuration(slice);
    wait_faces_started(1);
    res_hold_from = cycle + 8000;
    res_hold_to = res_hold_from + 5000;
    wait_until_drained("stream");
    settle_snapshot();
    expect_register(REG_DROPPED, 2, "DROPPED after two stray blocks");
    expect_register(REG_FACES, 1, "FACES");
    expect_status(0, STATUS_BUSY | STATUS_PENDING, "after the face");
  endtask

  task automatic test_axi_error();
    int first;
    int second;
    int third;
    int errors_before;
    setup_memory(2048);
    axi_latency = 100;
    axi_jitter = 50;
    rgap_percent = 10;
    run_limit_cycles = 200000;

    // Error beats in the reference face, in the left neighbour's strip and
    // under the second slice. The memory reads them as zero for the model as
    // well, so every result is still compared.
    memory.add_error_region(CUBE_FRONT, 24, 47, 84, 86);
    memory.add_error_region(CUBE_LEFT, 1896, 1919, 96, 98);
    memory.add_error_region(CUBE_FRONT, 168, 183, 150, 151);
    first = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 5, 6, 0, 3));
    second = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 9, 9, 10, 11));
    third = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 9, 9, 20, 21));

    expect_status(0, STATUS_AXI_ERROR, "before any read");
    queue_face(first, 0, STYLE_OUTWARD, 300);
    commit_configuration(first);
    wait_until_drained("face with error responses");
    if (error_beats == 0) begin
      fail("no read touched the error regions");
    end
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after error responses");

    // Reads and idle cycles at STATUS, with all write data bits set, keep it
    park_bus(1'b0, '1);
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "read with all write data bits set");
    park_bus(1'b1, '1);
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "read before idle cycles with pwrite high");
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after reads and idle cycles at STATUS");

    // Write 1 to clear, with zero on apb_pwdata from the next cycle
    park_bus(1'b1, '0);
    apb_write(REG_STATUS, STATUS_AXI_ERROR);
    unpark_bus();
    settle_snapshot();
    expect_status(0, STATUS_AXI_ERROR, "after the clear");

    // New errors after a clear set the bit again, and a second clear works
    errors_before = error_beats;
    queue_face(second, 1, STYLE_MIXED, 301);
    commit_configuration(second);
    wait_until_drained("face with errors after the clear");
    if (error_beats == errors_before) begin
      fail("the second face read no error region");
    end
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after errors following the clear");
    apb_write(REG_STATUS, STATUS_AXI_ERROR);
    settle_snapshot();
    expect_status(0, STATUS_AXI_ERROR, "after the second clear");

    // A face without errors leaves it clear
    errors_before = error_beats;
    queue_face(third, 2, STYLE_MIXED, 302);
    commit_configuration(third);
    wait_until_drained("face after the second clear");
    settle_snapshot();
    if (error_beats != errors_before) begin
      fail("the third face read the error regions");
    end
    expect_status(0, STATUS_AXI_ERROR, "after a face without errors");
    $display("axi_error: %0d error beats", error_beats);
  endtask

  task automatic test_axi_stall();
    int slice;
    setup_memory(2048);
    axi_latency = 300;
    axi_jitter = 700;
    arready_percent = 50;
    rgap_percent = 25;
    stall_burst = 40;
    stall_cycles = 6000;
    run_limit_cycles = 250000;
    slice = add_configuration(cube::cube_config(CUBE_BACK, 2048, 100, 101, 50, 53));
    queue_face(slice, 0, STYLE_MIXED, 400);
    commit_configuration(slice);
    wait_faces_started(1);
    arready_off_from = cycle + 9000;
    arready_off_to = arready_off_from + 3000;
    wait_until_drained("stalled reads");
    if (!stall_done) begin
      fail("the read response was never stalled");
    end
  endtask

  task automatic test_registers();
    int first;
    int lost;
    int second;
    int errors;
    int strobed;
    bit [11:0] unmapped[10];
    setup_memory(1920);
    run_limit_cycles = 200000;
    first = add_configuration(cube::cube_config(CUBE_TOP, 1920, 40, 41, 60, 62));
    lost = add_configuration(cube::cube_config(CUBE_BOTTOM, 1920, 40, 41, 60, 62));
    second = add_configuration(cube::cube_config(CUBE_RIGHT, 1920, 70, 70, 10, 11));

    // Three stray blocks wait for a configuration
    queue_stray_beats(3 * BLOCK_SIZE, 11);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_DROPPED, 0, "DROPPED");
    expect_register(REG_FACES, 0, "FACES");
    expect_register(REG_REF_BASE, 0, "REF_BASE");
    expect_register(REG_STRIDE, 32'h780, "STRIDE");
    expect_register(REG_ROWS, 32'h0077_0000, "ROWS");
    expect_register(REG_COLS, 32'h0077_0000, "COLS");
    for (int side = 0; side < 4; side++) begin
      expect_register(REG_NBR_BASE + 12'(4 * side), 0, "NBR_BASE");
      expect_register(REG_NBR_MODE + 12'(4 * side), 0, "NBR_MODE");
    end

    // Writable bits
    for (int index = 0; index < 12; index++) begin
      bit [11:0] address;
      bit [31:0] mask;
      address = REG_REF_BASE + 12'(4 * index);
      mask = index == 0 || index >= 4 && index < 8 ? 32'hFFFF_FFC0 : index == 1 ? 32'h0000_FFC0
          : index >= 8 ? 32'h0000_0007 : 32'h007F_007F;
      apb_write(address, 32'hFFFF_FFFF);
      expect_register(address, mask, "all ones written");
      apb_write(address, 32'h5A5A_A5A5);
      expect_register(address, 32'h5A5A_A5A5 & mask, "pattern written");
      apb_write(address, 32'h0);
      expect_register(address, 0, "zero written");
    end

    // Byte strobes
    apb_write(REG_NBR_BASE + 12'h4, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_NBR_BASE + 12'h4, 32'h0000_00C0, "NBR_BASE right after strobe 0001");
    apb_write(REG_NBR_BASE + 12'h4, 32'h1234_5678, 4'b0100);
    expect_register(REG_NBR_BASE + 12'h4, 32'h0034_00C0, "NBR_BASE right after strobe 0100");
    apb_write(REG_NBR_BASE + 12'h4, 32'hAB00_CD00, 4'b1010);
    expect_register(REG_NBR_BASE + 12'h4, 32'hAB34_CDC0, "NBR_BASE right after strobe 1010");
    apb_write(REG_ROWS, 32'h0055_0033, 4'b0100);
    expect_register(REG_ROWS, 32'h0055_0000, "ROWS after strobe 0100");
    apb_write(REG_STRIDE, 32'h0000_0F40, 4'b0000);
    expect_register(REG_STRIDE, 0, "STRIDE after a write without strobes");

    // Address bits 1 and 0 are ignored
    apb_write(REG_REF_BASE | 12'h3, 32'h0BAD_F00D);
    expect_register(REG_REF_BASE | 12'h1, 32'h0BAD_F000 & 32'hFFFF_FFC0, "REF_BASE through address bits 1:0");
    expect_register(REG_ID | 12'h2, ID_VALUE, "ID through address bits 1:0");

    // Read-only registers ignore writes
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_DROPPED, 32'hFFFF_FFFF);
    apb_write(REG_FACES, 32'hFFFF_FFFF);
    apb_write(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_DROPPED, 0, "DROPPED after a write");
    expect_register(REG_FACES, 0, "FACES after a write");
    expect_register(REG_CONTROL, 0, "CONTROL after a write");

    // Unmapped addresses: error, and the write changes nothing
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h050, 12'h060, 12'h0A0, 12'h120, 12'h420, 12'h820, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
      apb_read(unmapped[index], 1'b1);
    end
    expect_register(REG_REF_BASE, 32'h0BAD_F000 & 32'hFFFF_FFC0, "REF_BASE after unmapped writes");
    expect_register(REG_STATUS, 0, "STATUS after unmapped writes");
    settle_snapshot();
    if (beats_accepted != 0) begin
      fail("beats taken before any commit");
    end

    // A commit, then a lost one; the face must take the first
    write_shadow(configurations[first]);
    commit();
    write_shadow(configurations[lost]);
    settle_snapshot();
    commit(1'b1);
    settle_snapshot();
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after a lost commit");

    // Only a write clears: not a read, nor an idle cycle at the STATUS
    // address, whatever apb_pwrite and apb_pwdata hold meanwhile
    park_bus(1'b0, '1);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "read with all write data bits set");
    repeat (20) @(posedge pclk);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after idle cycles at STATUS");
    park_bus(1'b1, '1);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "read before idle cycles with pwrite high");
    repeat (20) @(posedge pclk);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after idle cycles with pwrite high");
    apb_write(REG_STATUS, 32'h0);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after a write of zero");

    // The write itself clears, with zero on apb_pwdata from the next cycle
    park_bus(1'b1, '0);
    apb_write(REG_STATUS, STATUS_COMMIT_LOST);
    unpark_bus();
    settle_snapshot();
    expect_status(STATUS_PENDING, '1, "after clearing COMMIT_LOST");
    expect_register(REG_DROPPED, 3, "DROPPED after three stray blocks");
    expect_register(REG_FACES, 0, "FACES before the first face");

    // A new commit during the face is pending for the next one
    queue_face(first, 0, STYLE_MIXED, 500);
    wait_faces_started(1);
    commit_configuration(second);
    write_shadow(configurations[lost]);
    settle_snapshot();
    expect_status(STATUS_BUSY | STATUS_PENDING, '1, "during the face with one pending");
    expect_register(REG_FACES, 1, "FACES during the first face");
    wait_until_drained("first face");
    queue_face(second, 1, STYLE_MIXED, 501);
    wait_until_drained("second face");
    settle_snapshot();
    expect_status(0, '1, "after both faces");
    expect_register(REG_FACES, 2, "FACES after two faces");
    expect_register(REG_DROPPED, 3, "DROPPED after two faces");

    // Strobes on CONTROL and STATUS
    run_limit_cycles = cycle + 200000;
    errors = add_configuration(cube::cube_config(CUBE_FRONT, 1920, 5, 5, 0, 1));
    strobed = add_configuration(cube::cube_config(CUBE_BACK, 1920, 50, 50, 30, 30));
    memory.add_error_region(CUBE_FRONT, 24, 47, 84, 86);
    queue_face(errors, 2, STYLE_MIXED, 502);
    commit_configuration(errors);
    wait_until_drained("face with error responses");
    if (error_beats == 0) begin
      fail("no read touched the error region");
    end
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, '1, "after error responses");

    // A STATUS clear needs byte 1 strobed
    apb_write(REG_STATUS, STATUS_AXI_ERROR, 4'b0001);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1101);
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, '1, "after AXI_ERROR clears without byte 1 strobed");
    apb_write(REG_STATUS, STATUS_AXI_ERROR, 4'b0010);
    settle_snapshot();
    expect_status(0, '1, "after an AXI_ERROR clear with byte 1 alone strobed");

    // A COMMIT needs byte 0 strobed, and without it is not lost either
    write_shadow(configurations[strobed]);
    apb_write(REG_CONTROL, 32'h1, 4'b1110);
    apb_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    settle_snapshot();
    expect_status(0, '1, "after COMMIT writes without byte 0 strobed");
    commit(1'b0, 4'b0001);
    settle_snapshot();
    expect_status(STATUS_PENDING, '1, "after a COMMIT with byte 0 alone strobed");
    apb_write(REG_CONTROL, 32'h1, 4'b1110);
    expect_status(STATUS_PENDING, '1, "after a COMMIT without byte 0 strobed while one is pending");

    // A COMMIT_LOST clear needs byte 1 strobed
    commit(1'b1);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after a lost COMMIT with all bytes strobed");
    apb_write(REG_STATUS, STATUS_COMMIT_LOST, 4'b0001);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1101);
    expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1, "after COMMIT_LOST clears without byte 1 strobed");
    apb_write(REG_STATUS, STATUS_COMMIT_LOST, 4'b0010);
    expect_status(STATUS_PENDING, '1, "after a COMMIT_LOST clear with byte 1 alone strobed");
    queue_face(strobed, 3, STYLE_MIXED, 503);
    wait_until_drained("face of the set committed with byte 0 alone strobed");
    settle_snapshot();
    expect_status(0, '1, "after the face of the strobed COMMIT");
    expect_register(REG_FACES, 4, "FACES after the strobe writes");

    commit_race();
  endtask

  // Lost COMMITs
  // A COMMIT is lost while one is on its way or its set is pending, at every
  // pclk cycle after an accepted COMMIT and after a pulse on rst_n alone, and
  // the next face then takes the set committed before it. Both sets are a
  // single block far from the face edges, and differ only in their row.
  task automatic commit_race();
    int first_set;
    bit [31:0] first_rows;
    bit [31:0] later_rows;
    int faces;
    string missed;
    first_set = add_configuration(cube::cube_config(CUBE_BACK, 1920, 30, 30, 60, 60));
    first_rows = range_word(30, 30);
    later_rows = range_word(90, 90);
    read_y_first = 16 * 30 - 32;
    read_y_last = 16 * 30 + 47;
    write_shadow(configurations[first_set]);
    faces = 4;
    run_limit_cycles = cycle + 800000;

    // A second COMMIT whose access phase ends distance pclk cycles after the
    // first one's, behind a write of the later set's rows where there is room
    for (int distance = 2; distance <= 31; distance++) begin
      apb_request_t requests[$];
      int gap;
      int slot;
      int errors_before;
      errors_before = error_count;
      gap = distance % 2;
      slot = (distance - gap) / 2;
      apb_write(REG_ROWS, first_rows);
      requests.push_back(transfer(1'b1, REG_CONTROL, 32'h1, 1'b0));
      for (int index = 1; index <= slot + 8; index++) begin
        if (index == slot) begin
          requests.push_back(transfer(1'b1, REG_CONTROL, 32'h1, index > 1 || gap == 0));
        end else if (index == 1 && slot > 1) begin
          requests.push_back(transfer(1'b1, REG_ROWS, later_rows, gap == 0));
        end else begin
          requests.push_back(transfer(1'b0, REG_STATUS, 0, index > 1 || gap == 0));
        end
      end
      note_commit();
      commit_watch = WATCH_ON;
      apb_chain(requests);
      commit_watch = WATCH_OFF;
      settle_snapshot();
      expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1,
          $sformatf("after a second COMMIT that ends %0d pclk cycles after the first", distance));
      face_of_first_set(first_set, faces % 256, 1200 + distance);
      faces++;
      if (error_count != errors_before) begin
        missed = {missed, $sformatf(" %0d", distance)};
      end
    end
    $display("commit race after a COMMIT: missed at distances%s", missed == "" ? " none" : missed);
    missed = "";

    // A COMMIT whose access phase ends at the edge_index-th pclk edge after
    // the end of a pulse on rst_n alone, which sends the committed set again.
    // The release moves over the pclk period in 1 ns steps, so that the
    // COMMITs end every 1 ns from 31 to 100 ns after it.
    for (int phase = 0; phase < 10; phase++) begin
      for (int edge_index = 4; edge_index <= 10; edge_index++) begin
        apb_request_t requests[$];
        realtime width;
        realtime release_delay;
        int start;
        int slot;
        int errors_before;
        errors_before = error_count;
        width = 1.0 + (phase + edge_index) % 5;
        release_delay = 10.3 + phase;
        start = edge_index % 2;
        slot = (edge_index - start - 2) / 2;
        for (int index = 0; index <= slot + 10; index++) begin
          requests.push_back(transfer(index == slot, index == slot ? REG_CONTROL : REG_STATUS, 32'h1, index > 0));
        end
        @(posedge pclk);
        fork
          begin
            #(release_delay - width);
            enter_core_reset();
            #(width);
            rst_n = 1'b1;
          end
        join_none
        if (start == 1) begin
          @(posedge pclk);
        end
        commit_watch = WATCH_FROM_FIRST;
        apb_chain(requests);
        if (commit_watch != WATCH_ON) begin
          fail("no STATUS read after the core reset showed the committed set on its way or pending");
        end
        commit_watch = WATCH_OFF;
        settle_snapshot();
        expect_status(STATUS_PENDING | STATUS_COMMIT_LOST, '1,
            $sformatf("after a COMMIT at pclk edge %0d after a core reset released %0.1f ns after a pclk edge",
            edge_index, release_delay - 10.0));
        face_of_first_set(first_set, 0, 1300 + 10 * phase + edge_index);

        // After a miss the first set is committed again, so that the next
        // pulse sends it and each case stands on its own
        if (error_count != errors_before) begin
          missed = {missed, $sformatf(" %0d/%0.1f", edge_index, release_delay - 10.0)};
          apb_write(REG_ROWS, first_rows);
          commit();
          queue_face(first_set, 1, STYLE_MIXED, 1400 + 10 * phase + edge_index);
          wait_until_drained("face of the first set committed again");
          settle_snapshot();
          apb_write(REG_ROWS, later_rows);
        end
      end
    end
    $display("commit race after a core reset: missed at edge/release%s", missed == "" ? " none" : missed);
  endtask

  // The COMMIT_LOST clear, then a face that must take the first set
  task automatic face_of_first_set(int set, int face_number, int seed);
    apb_write(REG_STATUS, STATUS_COMMIT_LOST);
    read_rows_watched = 1'b1;
    queue_face(set, face_number, STYLE_MIXED, seed);
    wait_until_drained("face after a lost COMMIT");
    read_rows_watched = 1'b0;
    settle_snapshot();
    expect_status(0, '1, "after the face that took the first set");
  endtask

  task automatic test_core_reset();
    int slice;
    int later;
    int after_reset;
    int before_pulse;
    int after_pulse;
    setup_memory(2048);
    axi_latency = 200;
    axi_jitter = 100;
    run_limit_cycles = 250000;
    slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 20, 21, 117, 119));
    later = add_configuration(cube::cube_config(CUBE_BOTTOM, 2048, 0, 0, 60, 61));
    after_reset = add_configuration(cube::cube_config(CUBE_LEFT, 2048, 119, 119, 30, 32));
    before_pulse = add_configuration(cube::cube_config(CUBE_BACK, 2048, 60, 60, 0, 2));
    after_pulse = add_configuration(cube::cube_config(CUBE_RIGHT, 2048, 119, 119, 118, 119));

    // Reset while row 6 of block 2 is offered and reads are outstanding
    queue_face(slice, 0, STYLE_MIXED, 600);
    commit_configuration(slice);
    wait_faces_started(1);
    while (!(beat_offered && offered_beat.block_number >= 2 && offered_beat.row == 6 && read_bursts.size() > 0)) begin
      @(posedge clk);
    end
    assert_core_reset();
    $display("core reset at row %0d of block %0d with %0d reads outstanding", offered_beat.row,
        offered_beat.block_number, read_bursts.size());
    drop_stream(1);
    repeat (12) @(posedge pclk);
    expect_status(0, '1, "in core reset");
    expect_register(REG_DROPPED, 0, "DROPPED in core reset");
    expect_register(REG_FACES, 0, "FACES in core reset");
    release_core_reset();

    // The row still offered waits for the configuration sent again; the
    // rest of its block and one more are dropped before the next face
    queue_face(slice, 0, STYLE_MIXED, 601);
    wait_until_drained("face after the core reset");
    settle_snapshot();
    expect_register(REG_DROPPED, 2, "DROPPED after the core reset");
    expect_register(REG_FACES, 1, "FACES after the core reset");

    // Reset with results and reads in flight, a commit while the core is in
    // reset, and the next face offered from the first cycle after it
    commit_configuration(later);
    queue_face(later, 1, STYLE_MIXED, 602);
    while (!(beat_queue.size() == 0 && !beat_offered && read_bursts.size() > 0)) begin
      @(posedge clk);
    end
    assert_core_reset();
    repeat (6) @(posedge pclk);
    expect_status(0, '1, "in the second core reset");
    write_shadow(configurations[after_reset]);
    commit();
    queue_face(after_reset, 0, STYLE_OUTWARD, 603);
    repeat (3) @(posedge pclk);
    release_core_reset();
    wait_until_drained("face committed in core reset");
    settle_snapshot();
    expect_register(REG_DROPPED, 0, "DROPPED after the second core reset");
    expect_register(REG_FACES, 1, "FACES after the second core reset");

    // A 4 ns pulse while pclk runs, right after a commit, with results and
    // reads in flight. The driver returns 1 ns after the pclk edge that ends
    // the write, so the pulse lies from 3 to 7 ns after that edge.
    queue_face(before_pulse, 1, STYLE_MIXED, 604);
    commit_configuration(before_pulse);
    while (!(beat_queue.size() == 0 && !beat_offered)) begin
      @(posedge clk);
    end
    write_shadow(configurations[after_pulse]);
    settle_snapshot();
    while (read_bursts.size() == 0) begin
      @(posedge clk);
    end
    commit();
    #2.0;
    $display("4 ns core reset at %0.2f ns with %0d reads and %0d results outstanding", $realtime,
        read_bursts.size(), expected_results.size());
    enter_core_reset();

    // The next face is offered from within the pulse and must wait for the
    // configuration that the register file sends again
    queue_face(after_pulse, 0, STYLE_OUTWARD, 605);
    #4.0;
    rst_n = 1'b1;
    wait_until_drained("face after the 4 ns core reset");
    settle_snapshot();
    expect_status(0, STATUS_BUSY | STATUS_PENDING, "after the face following the 4 ns core reset");
    expect_register(REG_DROPPED, 0, "DROPPED after the 4 ns core reset");
    expect_register(REG_FACES, 1, "FACES after the 4 ns core reset");
  endtask

  task automatic test_apb_reset();
    int first;
    int second;
    int third;
    setup_memory(2048);
    axi_latency = 150;
    axi_jitter = 100;
    run_limit_cycles = 250000;
    first = add_configuration(cube::cube_config(CUBE_RIGHT, 2048, 50, 51, 0, 3));
    second = add_configuration(cube::cube_config(CUBE_LEFT, 2048, 119, 119, 116, 119));
    third = add_configuration(cube::cube_config(CUBE_TOP, 2048, 10, 10, 20, 21));

    queue_face(first, 0, STYLE_MIXED, 700);
    commit_configuration(first);
    wait_faces_started(1);
    wait_cycles(3000);
    commit_configuration(second);
    settle_snapshot();
    commit(1'b1);
    settle_snapshot();
    expect_status(STATUS_BUSY | STATUS_PENDING | STATUS_COMMIT_LOST, '1, "before the short APB reset");

    // A pulse of 3 ns between two pclk edges
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    apb_committed = 1'b0;
    #3.0;
    presetn = 1'b1;
    expect_register(REG_ID, ID_VALUE, "ID read from the first pclk cycle after the APB reset", '1, 3, 1'b1);
    expect_register(REG_REF_BASE, 0, "REF_BASE after the short APB reset");
    expect_register(REG_STRIDE, 32'h780, "STRIDE after the short APB reset");
    expect_register(REG_ROWS, 32'h0077_0000, "ROWS after the short APB reset");
    expect_register(REG_COLS, 32'h0077_0000, "COLS after the short APB reset");
    for (int side = 0; side < 4; side++) begin
      expect_register(REG_NBR_BASE + 12'(4 * side), 0, "NBR_BASE after the short APB reset");
      expect_register(REG_NBR_MODE + 12'(4 * side), 0, "NBR_MODE after the short APB reset");
    end

    // The core keeps its face, its pending configuration and its sticky bits,
    // while COMMIT_LOST belongs to the register file and is cleared
    settle_snapshot();
    expect_status(STATUS_BUSY | STATUS_PENDING, '1, "after the short APB reset");
    expect_register(REG_FACES, 1, "FACES after the short APB reset");
    queue_face(second, 1, STYLE_OUTWARD, 701);
    wait_faces_started(2);
    wait_cycles(2000);

    // A long pulse, with a write in the first pclk cycle after it
    @(posedge pclk);
    #4.3;
    presetn = 1'b0;
    #150.0;
    presetn = 1'b1;
    apb_write(REG_REF_BASE, 32'h1357_9BDF, 4'hF, 1'b0, 3, 1'b1);
    expect_register(REG_REF_BASE, 32'h1357_9BC0, "REF_BASE written in the first cycle after the APB reset");
    expect_register(REG_STRIDE, 32'h780, "STRIDE after the long APB reset");
    settle_snapshot();
    expect_status(STATUS_BUSY, '1, "after the long APB reset");
    wait_until_drained("faces across APB resets");
    settle_snapshot();
    expect_status(0, '1, "after the faces");
    expect_register(REG_FACES, 2, "FACES after the faces");

    // With no committed copy left, a core reset leaves the core without a
    // configuration until the next commit
    assert_core_reset();
    #100.0;
    release_core_reset();
    queue_face(third, 0, STYLE_MIXED, 702);
    wait_cycles(4000);
    if (faces_started != 2) begin
      fail("face started after a core reset with no committed configuration");
    end
    commit_configuration(third);
    wait_until_drained("face after the commit");
  endtask

  // The core keeps AXI_ERROR through an APB reset, and a clear written in the
  // first pclk cycle after the reset must still reach the core.
  // The write takes effect on the same pclk edge at which the returned APB
  // reset releases the register file's side of the clear handshake, so the
  // register file must hold the clear until that side is out of reset.
  task automatic test_apb_clear();
    int slice;
    int errors_before;
    setup_memory(2048);
    axi_latency = 100;
    axi_jitter = 50;
    run_limit_cycles = 200000;
    memory.add_error_region(CUBE_FRONT, 24, 47, 84, 86);
    slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 5, 5, 0, 2));
    queue_face(slice, 0, STYLE_MIXED, 1100);
    commit_configuration(slice);
    wait_until_drained("face with error responses");
    if (error_beats == 0) begin
      fail("no read touched the error region");
    end
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after error responses");

    // Kept
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    apb_committed = 1'b0;
    #3.0;
    presetn = 1'b1;
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after an APB reset");

    // Cleared from the first cycle
    @(posedge pclk);
    #2.1;
    presetn = 1'b0;
    #3.0;
    presetn = 1'b1;
    apb_write(REG_STATUS, STATUS_AXI_ERROR, 4'hF, 1'b0, 3, 1'b1);
    settle_snapshot();
    expect_status(0, STATUS_AXI_ERROR, "after a clear written in the first cycle after an APB reset");

    // Set again
    queue_face(slice, 1, STYLE_MIXED, 1101);
    commit_configuration(slice);
    wait_until_drained("second face with error responses");
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after error responses following the APB resets");

    // Set while the bus idles after a clear
    // The face is queued only once the clear has completed, so the clear is
    // the last transfer and every error beat of the face arrives while the bus
    // is idle. The clear must act once, and the idle cycles after it must not
    // clear the bit again.
    commit_configuration(slice);
    apb_write(REG_STATUS, STATUS_AXI_ERROR);
    errors_before = error_beats;
    queue_face(slice, 2, STYLE_MIXED, 1102);
    wait_until_drained("face with error responses while the bus idles after a clear");
    if (error_beats == errors_before) begin
      fail("the face after the idle clear read no error region");
    end
    settle_snapshot();
    expect_status(STATUS_AXI_ERROR, STATUS_AXI_ERROR, "after error responses with the bus idle since the clear");
  endtask

  task automatic test_subpel();
    int slice;
    setup_memory(2048);
    axi_latency = 40;
    axi_jitter = 20;
    run_limit_cycles = 200000;
    slice = add_configuration(cube::cube_config(CUBE_FRONT, 2048, 50, 51, 40, 55));
    queue_face(slice, 0, STYLE_SUBPEL, 800);
    commit_configuration(slice);
    wait_until_drained("subpel face");
    $display("subpel: half-stage wins %p, quarter-stage wins %p, integer kept %0d", maker.half_wins,
        maker.quarter_wins, maker.integer_kept);
    for (int position = 0; position < 8; position++) begin
      if (maker.half_wins[position] == 0 || maker.quarter_wins[position] == 0) begin
        fail($sformatf("subpel offset %0d never won a stage", position));
      end
    end
    if (maker.integer_kept == 0) begin
      fail("no block kept its integer winner");
    end
    if (maker.inconsistent != 0) begin
      fail("the model's final vectors do not follow from its half stage");
    end
  endtask

  // Turned neighbours give each edge its own flip bit. No run can see whether
  // the padding unit's stage 4 loads that bit while its front end is held.
  // The front end holds only while a sample waits in stage 5, and the stages
  // behind it then carry later samples of the same band word, or bubbles
  // worked out from its request. All of them share the word's source edge, so
  // stage 3 already holds the same bit, and the mutant that loads it in every
  // cycle is equivalent.
  task automatic test_cube();
    int slices[4];
    setup_memory(2048);
    axi_latency = 120;
    axi_jitter = 60;
    rgap_percent = 5;
    run_limit_cycles = 300000;

    // The top face, whose neighbours are turned, at two corners, then the
    // bottom and left faces at corners
    slices[0] = add_configuration(cube::cube_config(CUBE_TOP, 2048, 0, 1, 0, 2));
    slices[1] = add_configuration(cube::cube_config(CUBE_TOP, 2048, 118, 119, 117, 119));
    slices[2] = add_configuration(cube::cube_config(CUBE_BOTTOM, 2048, 0, 0, 118, 119));
    slices[3] = add_configuration(cube::cube_config(CUBE_LEFT, 2048, 119, 119, 0, 1));
    foreach (slices[face]) begin
      queue_face(slices[face], face, face % 2 == 0 ? STYLE_OUTWARD : STYLE_MIXED, 900 + face);
    end
    commit_configuration(slices[0]);
    for (int face = 1; face < 4; face++) begin
      wait_faces_started(face);
      commit_configuration(slices[face]);
    end
    wait_until_drained("cube faces");
  endtask

  // Main

  task automatic finish_run();
    $display("run %s: %0d results checked, %0d beats taken, %0d bursts, %0d beats returned, %0d outstanding at most",
        test_name, results_checked, beats_accepted, bursts_accepted, beats_returned, max_outstanding);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    int unsigned seed;

    // Bench state starts defined, whatever the simulator fills in
    read_beat = 0;
    read_hold_until = 0;
    axi_latency = 40;
    axi_jitter = 0;
    arready_percent = 100;
    rgap_percent = 0;
    arready_off_from = 0;
    arready_off_to = 0;
    stall_burst = 0;
    stall_cycles = 0;
    stall_done = 1'b0;
    bursts_accepted = 0;
    beats_returned = 0;
    error_beats = 0;
    max_outstanding = 0;
    active_face_valid = 1'b0;
    beat_offered = 1'b0;
    bubble_percent = 0;
    bubble_max = 1;
    bubble_left = 0;
    beats_accepted = 0;
    faces_started = 0;
    first_face_cycle = -1;
    core_configured = 1'b0;
    configuration_unused = 1'b0;
    res_ready_percent = 100;
    res_hold_from = 0;
    res_hold_to = 0;
    results_checked = 0;
    last_result_cycle = 0;
    apb_committed = 1'b0;
    bus_parked = 1'b0;
    parked_write = 1'b0;
    parked_data = '0;
    apb_issued = 0;
    apb_done = 0;
    ar_waiting = 1'b0;
    res_waiting = 1'b0;

    // Idle inputs
    scan_en = 1'b0;
    scan_in = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    cur_valid = 1'b0;
    cur_data = '0;
    cur_first = 1'b0;
    cur_last = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Both resets from time zero, released apart and between clock edges
    #1.0;
    checks_armed = 1'b1;
    #(48.2);
    presetn = 1'b1;
    #(13.3);
    rst_n = 1'b1;
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "axi_error": test_axi_error();
      "axi_stall": test_axi_stall();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "subpel": test_subpel();
      "cube": test_cube();
      "interior": test_interior();
      "apb_clear": test_apb_clear();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may come out
    wait_cycles(2000);
    finish_run();
  end

endmodule
