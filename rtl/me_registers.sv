// APB4 register file with the pclk side of the crossings into the core.
//
// Each transfer is answered from flops loaded at the end of its setup phase,
// so there is no wait state, and a write takes effect at the end of its
// access phase. A commit copies the shadow set into the committed copy, which
// the core samples as held data once the commit toggle reaches it, and is sent
// again whenever the core comes out of reset. Status comes back as a snapshot
// that the core captures on a request toggle sent every 16 cycles.
module me_registers
  import me_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         link_rst_n,

  // APB4 target
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // configuration to the core
  output me_config_t   committed,
  output logic         commit_request,
  input  logic         commit_acknowledge,

  // status from the core
  output logic         snapshot_request,
  input  logic         snapshot_response,
  input  logic         status_busy,
  input  logic         status_pending,
  input  logic         status_axi_error,
  input  logic [15:0]  status_dropped,
  input  logic [7:0]   status_faces,

  // sticky clears to the core
  output logic         clear_request,
  output logic [1:0]   clear_mask
);

  localparam logic [31:0] ID_VALUE = 32'h4D45_0001;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] DROPPED_WORD = 10'h003;
  localparam logic [9:0] FACES_WORD = 10'h004;
  localparam logic [9:0] REF_BASE_WORD = 10'h008;
  localparam logic [9:0] STRIDE_WORD = 10'h009;
  localparam logic [9:0] ROWS_WORD = 10'h00A;
  localparam logic [9:0] COLS_WORD = 10'h00B;
  localparam logic [9:0] NBR_BASE_WORD = 10'h00C;
  localparam logic [9:0] NBR_MODE_WORD = 10'h010;

  // Fields in declaration order: bases 0, stride 1,920 bytes, rows and
  // columns 0 to 119, neighbour modes 0
  localparam me_config_t SHADOW_RESET = {26'd0, 10'd30, 7'd0, 7'd119, 7'd0, 7'd119, 104'd0, 12'd0};

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  logic [9:0]  word;
  logic        respond;
  logic        address_valid;
  logic        ready_q;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_access;
  logic [31:0] read_data;

  me_config_t  shadow;
  logic [31:0] ref_base_written;
  logic [31:0] stride_written;
  logic [31:0] rows_written;
  logic [31:0] cols_written;
  logic [3:0][31:0] nbr_base_written;
  logic [3:0][31:0] nbr_mode_written;
  logic        committed_valid;
  logic        send_waiting;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_event;
  logic        commit_in_flight;
  logic        commit_busy;
  logic        pending;
  logic        pending_local;
  logic        confirm_armed;
  logic        commit_write;
  logic        commit_refused;
  logic        commit_accept;
  logic        commit_launch;
  logic        commit_lost;

  logic [3:0]  snapshot_timer;
  logic        response_sync;
  logic        response_seen;
  logic        snapshot_in_flight;
  logic        snapshot_issue;
  logic        snapshot_busy;
  logic        snapshot_pending;
  logic        snapshot_axi_error;
  logic [15:0] snapshot_dropped;
  logic [7:0]  snapshot_faces;
  logic [31:0] status_word;
  logic        status_write;
  logic [1:0]  clear_written;
  logic [1:0]  clear_waiting;
  logic [1:0]  clear_next;
  logic        clear_core;

  // Kept by name for the metal-only PAD_WAIT change: the snapshot capture
  // enable loads the spare pclk flop, and the STATUS read select gates its
  // value into bit 9 of the read data.
  (* keep *) logic snapshot_capture;
  (* keep *) logic status_read_select;

  // Address decode
  assign word = apb_paddr[11:2];
  assign respond = apb_psel & ~ready_q;

  assign address_valid = (word <= FACES_WORD) | ((word >= REF_BASE_WORD) & (word <= NBR_MODE_WORD + 10'd3));

  // Read images
  assign status_read_select = respond & ~apb_pwrite & (word == STATUS_WORD) & core_rst_n;

  always_comb begin
    status_word = '0;
    status_word[0] = snapshot_busy;
    status_word[1] = pending;
    status_word[2] = commit_busy;
    status_word[8] = snapshot_axi_error;
    status_word[10] = commit_lost;
  end

  always_comb begin
    read_data = '0;
    case (word)
      ID_WORD: read_data = ID_VALUE;
      STATUS_WORD: read_data = status_read_select ? status_word : '0;
      DROPPED_WORD: read_data[15:0] = snapshot_dropped;
      FACES_WORD: read_data[7:0] = snapshot_faces;
      REF_BASE_WORD: read_data[31:6] = shadow.ref_base;
      STRIDE_WORD: read_data[15:6] = shadow.stride;
      ROWS_WORD: read_data = {9'd0, shadow.row_last, 9'd0, shadow.row_first};
      COLS_WORD: read_data = {9'd0, shadow.col_last, 9'd0, shadow.col_first};
      NBR_BASE_WORD: read_data[31:6] = shadow.nbr_base[0];
      NBR_BASE_WORD + 10'd1: read_data[31:6] = shadow.nbr_base[1];
      NBR_BASE_WORD + 10'd2: read_data[31:6] = shadow.nbr_base[2];
      NBR_BASE_WORD + 10'd3: read_data[31:6] = shadow.nbr_base[3];
      NBR_MODE_WORD: read_data[2:0] = shadow.nbr_mode[0];
      NBR_MODE_WORD + 10'd1: read_data[2:0] = shadow.nbr_mode[1];
      NBR_MODE_WORD + 10'd2: read_data[2:0] = shadow.nbr_mode[2];
      NBR_MODE_WORD + 10'd3: read_data[2:0] = shadow.nbr_mode[3];
      default: read_data = '0;
    endcase
  end

  // Response, registered in the setup phase
  // A transfer caught in its access phase by the end of reset gets one wait
  // state instead of a deadlock, because ready_q is also loaded there.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready_q <= respond;
      apb_pslverr <= respond & ~address_valid;
      if (respond & ~apb_pwrite) begin
        apb_prdata <= read_data;
      end
    end
  end

  assign apb_pready = ready_q & rst_n;

  // Write capture
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= respond & apb_pwrite & address_valid;
    end
  end

  always_ff @(posedge pclk) begin
    if (respond) begin
      write_word <= word;
      write_data <= apb_pwdata;
      write_strobe <= apb_pstrb;
    end
  end

  assign write_access = write_pending & ready_q & apb_psel & apb_penable;

  // Shadow registers
  always_comb begin
    ref_base_written = merge_bytes({shadow.ref_base, 6'd0}, write_data, write_strobe);
    stride_written = merge_bytes({16'd0, shadow.stride, 6'd0}, write_data, write_strobe);
    rows_written = merge_bytes({9'd0, shadow.row_last, 9'd0, shadow.row_first}, write_data, write_strobe);
    cols_written = merge_bytes({9'd0, shadow.col_last, 9'd0, shadow.col_first}, write_data, write_strobe);
    nbr_base_written[0] = merge_bytes({shadow.nbr_base[0], 6'd0}, write_data, write_strobe);
    nbr_base_written[1] = merge_bytes({shadow.nbr_base[1], 6'd0}, write_data, write_strobe);
    nbr_base_written[2] = merge_bytes({shadow.nbr_base[2], 6'd0}, write_data, write_strobe);
    nbr_base_written[3] = merge_bytes({shadow.nbr_base[3], 6'd0}, write_data, write_strobe);
    nbr_mode_written[0] = merge_bytes({29'd0, shadow.nbr_mode[0]}, write_data, write_strobe);
    nbr_mode_written[1] = merge_bytes({29'd0, shadow.nbr_mode[1]}, write_data, write_strobe);
    nbr_mode_written[2] = merge_bytes({29'd0, shadow.nbr_mode[2]}, write_data, write_strobe);
    nbr_mode_written[3] = merge_bytes({29'd0, shadow.nbr_mode[3]}, write_data, write_strobe);
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      shadow <= SHADOW_RESET;
    end else if (write_access) begin
      if (write_word == REF_BASE_WORD) begin
        shadow.ref_base <= ref_base_written[31:6];
      end
      if (write_word == STRIDE_WORD) begin
        shadow.stride <= stride_written[15:6];
      end
      if (write_word == ROWS_WORD) begin
        shadow.row_first <= rows_written[6:0];
        shadow.row_last <= rows_written[22:16];
      end
      if (write_word == COLS_WORD) begin
        shadow.col_first <= cols_written[6:0];
        shadow.col_last <= cols_written[22:16];
      end
      if (write_word == NBR_BASE_WORD) begin
        shadow.nbr_base[0] <= nbr_base_written[0][31:6];
      end
      if (write_word == NBR_BASE_WORD + 10'd1) begin
        shadow.nbr_base[1] <= nbr_base_written[1][31:6];
      end
      if (write_word == NBR_BASE_WORD + 10'd2) begin
        shadow.nbr_base[2] <= nbr_base_written[2][31:6];
      end
      if (write_word == NBR_BASE_WORD + 10'd3) begin
        shadow.nbr_base[3] <= nbr_base_written[3][31:6];
      end
      if (write_word == NBR_MODE_WORD) begin
        shadow.nbr_mode[0] <= nbr_mode_written[0][2:0];
      end
      if (write_word == NBR_MODE_WORD + 10'd1) begin
        shadow.nbr_mode[1] <= nbr_mode_written[1][2:0];
      end
      if (write_word == NBR_MODE_WORD + 10'd2) begin
        shadow.nbr_mode[2] <= nbr_mode_written[2][2:0];
      end
      if (write_word == NBR_MODE_WORD + 10'd3) begin
        shadow.nbr_mode[3] <= nbr_mode_written[3][2:0];
      end
    end
  end

  // Commit decision
  // While the core is in reset STATUS reads 0, so a commit is always taken
  // then and the newest one is sent once the core is out of reset.
  // PENDING takes over from COMMIT_BUSY in the cycle of the acknowledgement,
  // before pending_local is set, so that no cycle shows neither.
  assign commit_in_flight = commit_request ^ acknowledge_sync;
  assign commit_busy = core_rst_n & (send_waiting | commit_in_flight);
  assign pending = core_rst_n & (snapshot_pending | pending_local | acknowledge_event);
  assign commit_write = write_access & (write_word == CONTROL_WORD) & write_strobe[0] & write_data[0];
  assign commit_refused = commit_write & (commit_busy | pending);
  assign commit_accept = commit_write & ~commit_refused;
  assign commit_launch = send_waiting & link_rst_n & ~commit_in_flight;

  // Committed copy
  // Held data for the core: it changes only at an accepted commit, when no
  // commit toggle is in flight, and the toggle follows one cycle later.
  always_ff @(posedge pclk) begin
    if (commit_accept) begin
      committed <= shadow;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
      send_waiting <= 1'b0;
    end else begin
      if (commit_accept) begin
        committed_valid <= 1'b1;
      end
      if (commit_accept) begin
        send_waiting <= 1'b1;
      end else if (!link_rst_n) begin
        send_waiting <= send_waiting | committed_valid;
      end else if (commit_launch) begin
        send_waiting <= 1'b0;
      end
    end
  end

  // Commit handshake
  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      commit_request <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (commit_launch) begin
        commit_request <= ~commit_request;
      end
      acknowledge_seen <= acknowledge_sync;
    end
  end

  me_sync_bit u_acknowledge_sync (
    .clk(pclk),
    .rst_n(link_rst_n),
    .async_in(commit_acknowledge),
    .sync_out(acknowledge_sync)
  );

  // The link reset asserts asynchronously, so the two flops of a handshake
  // can leave it one edge apart; the event is qualified by the reset, so that
  // such a difference loads nothing.
  assign acknowledge_event = link_rst_n & (acknowledge_sync ^ acknowledge_seen);

  // Local PENDING
  // The acknowledgement can overtake a snapshot taken before the core held
  // the new set, so PENDING is held here until a snapshot requested after the
  // acknowledgement arrives, to avoid taking a second commit meanwhile.
  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      pending_local <= 1'b0;
      confirm_armed <= 1'b0;
    end else if (acknowledge_event) begin
      pending_local <= 1'b1;
      confirm_armed <= snapshot_issue;
    end else if (snapshot_capture & confirm_armed) begin
      pending_local <= 1'b0;
      confirm_armed <= 1'b0;
    end else if (snapshot_issue & pending_local) begin
      confirm_armed <= 1'b1;
    end
  end

  // Sticky COMMIT_LOST
  // STATUS bits 8 to 10 are in byte 1, so a clear needs its strobe
  assign status_write = write_access & (write_word == STATUS_WORD) & write_strobe[1];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      commit_lost <= 1'b0;
    end else if (commit_refused) begin
      commit_lost <= 1'b1;
    end else if (status_write & write_data[10]) begin
      commit_lost <= 1'b0;
    end
  end

  // Sticky clears
  // The mask is held data for the core. It is rewritten at most once per
  // pclk period, while the core takes it within three clk periods of the
  // toggle, so it needs no acknowledgement.
  assign clear_written = status_write ? write_data[9:8] : 2'b00;
  assign clear_next = clear_waiting | clear_written;
  assign clear_core = clear_next != 2'b00;

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      clear_request <= 1'b0;
      clear_mask <= '0;
    end else if (clear_core) begin
      clear_request <= ~clear_request;
      clear_mask <= clear_next;
    end
  end

  // Waiting clear
  // After presetn alone, writes are taken a few cycles before the link is out
  // of reset, so a clear written then waits here and is sent once the link is
  // up. A core reset drops it, because that reset has already cleared the
  // sticky bits, and a clear sent after it could clear a bit set since.
  always_ff @(posedge pclk) begin
    if (!rst_n || !core_rst_n) begin
      clear_waiting <= '0;
    end else if (!link_rst_n) begin
      clear_waiting <= clear_next;
    end else begin
      clear_waiting <= '0;
    end
  end

  // Snapshot request
  assign snapshot_in_flight = snapshot_request ^ response_seen;
  assign snapshot_issue = (snapshot_timer == 4'd15) & ~snapshot_in_flight;

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      snapshot_timer <= '0;
      snapshot_request <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      snapshot_timer <= snapshot_timer + 4'd1;
      if (snapshot_issue) begin
        snapshot_request <= ~snapshot_request;
      end
      response_seen <= response_sync;
    end
  end

  me_sync_bit u_response_sync (
    .clk(pclk),
    .rst_n(link_rst_n),
    .async_in(snapshot_response),
    .sync_out(response_sync)
  );

  assign snapshot_capture = link_rst_n & (response_sync ^ response_seen);

  // Snapshot
  // The status fields are held data from the core, stable from its response
  // toggle until the next request, and are sampled only on the response.
  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      snapshot_busy <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_axi_error <= 1'b0;
      snapshot_dropped <= '0;
      snapshot_faces <= '0;
    end else if (snapshot_capture) begin
      snapshot_busy <= status_busy;
      snapshot_pending <= status_pending;
      snapshot_axi_error <= status_axi_error;
      snapshot_dropped <= status_dropped;
      snapshot_faces <= status_faces;
    end
  end

endmodule
