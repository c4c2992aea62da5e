// Core side of the configuration, status and clear handshakes, and the sticky bits.
//
// Each request from the register file is a toggle through a two-flop
// synchronizer, and the data that goes with it is held still on the other
// side until the toggle has been answered. A commit loads the pending slot,
// a snapshot request loads the status hold registers, and a clear loads the
// mask that drives one-cycle clear pulses into the sticky bits.
module me_core_crossing
  import me_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,

  // configuration from the register file
  input  logic         commit_request,
  input  me_config_t   committed,
  output logic         commit_acknowledge,

  // pending configuration
  input  logic         face_start,
  output logic         cfg_pending_valid,
  output me_config_t   cfg_pending,

  // status to the register file
  input  logic         snapshot_request,
  output logic         snapshot_response,
  output logic         status_busy,
  output logic         status_pending,
  output logic         status_axi_error,
  output logic [15:0]  status_dropped,
  output logic [7:0]   status_faces,

  // sticky clears from the register file
  input  logic         clear_request,
  input  logic [1:0]   clear_mask,

  // core status
  input  logic         busy,
  input  logic [15:0]  dropped,
  input  logic [7:0]   face_count,
  input  logic         axi_error,
  input  logic         search_wait,
  input  logic         fill_band
);

  logic       commit_sync;
  logic       commit_event;
  logic       snapshot_sync;
  logic       snapshot_event;
  logic       clear_sync;
  logic       clear_seen;
  logic       clear_event;
  logic       clear_strobe;
  logic [1:0] clear_taken;
  logic       clear_axi_error;
  logic       axi_error_sticky;

  // Kept by name for the metal-only PAD_WAIT change, which adds a spare flop
  // set by pad_wait and cleared by clear_pad_wait. Nothing reads them here.
  (* keep *) logic pad_wait;
  (* keep *) logic clear_pad_wait;

  // Commit handshake
  // The acknowledgement is the last request level seen, so it moves in the
  // same cycle as the pending slot is loaded.
  me_sync_bit u_commit_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(commit_request),
    .sync_out(commit_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_sync;
    end
  end

  // The link reset asserts asynchronously, so the two flops of a handshake
  // can leave it one edge apart. An event that loads state outside the link
  // reset is qualified by it, so that such a difference loads nothing.
  assign commit_event = link_rst_n & (commit_sync ^ commit_acknowledge);

  // Pending slot
  // The committed copy is held data from pclk, so it is sampled only on the
  // synchronized commit toggle.
  always_ff @(posedge clk) begin
    if (commit_event) begin
      cfg_pending <= committed;
    end
  end

  // A set that arrives with face_start is the next one, so loading wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_valid <= 1'b0;
    end else if (commit_event) begin
      cfg_pending_valid <= 1'b1;
    end else if (face_start) begin
      cfg_pending_valid <= 1'b0;
    end
  end

  // Snapshot handshake
  me_sync_bit u_snapshot_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(snapshot_request),
    .sync_out(snapshot_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      snapshot_response <= 1'b0;
    end else begin
      snapshot_response <= snapshot_sync;
    end
  end

  assign snapshot_event = link_rst_n & (snapshot_sync ^ snapshot_response);

  // Status hold
  // Held data for pclk, stable from the response toggle until the next request
  always_ff @(posedge clk) begin
    if (snapshot_event) begin
      status_busy <= busy;
      status_pending <= cfg_pending_valid;
      status_axi_error <= axi_error_sticky;
      status_dropped <= dropped;
      status_faces <= face_count;
    end
  end

  // Clear handshake
  me_sync_bit u_clear_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(clear_request),
    .sync_out(clear_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      clear_seen <= 1'b0;
      clear_strobe <= 1'b0;
    end else begin
      clear_seen <= clear_sync;
      clear_strobe <= clear_event;
    end
  end

  assign clear_event = clear_sync ^ clear_seen;

  // The mask is held data from pclk, so it is sampled only on the toggle
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      clear_taken <= '0;
    end else if (clear_event) begin
      clear_taken <= clear_mask;
    end
  end

  assign clear_axi_error = clear_strobe & clear_taken[0];
  assign clear_pad_wait = clear_strobe & clear_taken[1];

  // Sticky bits, a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_sticky <= 1'b0;
    end else begin
      axi_error_sticky <= axi_error | (axi_error_sticky & ~clear_axi_error);
    end
  end

  assign pad_wait = search_wait & fill_band;

endmodule
