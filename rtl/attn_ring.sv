// ===========================================================================
// attn_ring.sv : register ring slice and its clock crossings
// ===========================================================================

module attn_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [6:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_resp,
  input  logic [6:0]  ring_in_id,
  input  logic [3:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_resp,
  output logic [6:0]  ring_out_id,
  output logic [3:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] status,
  input  logic [31:0] groups,
  input  logic [31:0] cycles,
  output logic        hold
);

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  logic ring_rst;

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_STATUS  = 4'd1;
  localparam logic [3:0] ADDR_GROUPS  = 4'd2;
  localparam logic [3:0] ADDR_CYCLES  = 4'd3;
  localparam logic [3:0] ADDR_SCRATCH = 4'd4;

  logic        control_hold;
  logic [31:0] scratch;
  logic [31:0] status_copy;
  logic [31:0] groups_copy;
  logic [31:0] cycles_copy;

  logic        hit;
  logic        control_write;
  logic [31:0] read_value;

  assign hit           = ring_in_valid & ~ring_in_resp & (ring_in_id == ring_id);
  assign control_write = hit & ring_in_write & (ring_in_addr == ADDR_CONTROL);

  always_comb begin
    case (ring_in_addr)
      ADDR_CONTROL: read_value = {31'd0, control_hold};
      ADDR_STATUS:  read_value = status_copy;
      ADDR_GROUPS:  read_value = groups_copy;
      ADDR_CYCLES:  read_value = cycles_copy;
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_hold <= 1'b0;
      scratch      <= 32'd0;
    end else if (hit && ring_in_write) begin
      if (ring_in_addr == ADDR_CONTROL) begin
        control_hold <= ring_in_data[0];
      end
      if (ring_in_addr == ADDR_SCRATCH) begin
        scratch <= ring_in_data;
      end
    end
  end

  // ==========================================================================
  // Message forward
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_resp  <= ring_in_resp | hit;
    ring_out_id    <= ring_in_id;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= (hit && !ring_in_write) ? read_value : ring_in_data;
  end

  // ==========================================================================
  // Snapshot, clk to ring_clk
  // ==========================================================================

  // snapshot_data loads only with the request and acknowledge both low, and
  // not in reset, so it stays still whenever the ring side may capture it
  logic        snapshot_req;
  logic        snapshot_ack;
  logic        snapshot_ack_clk;
  logic        snapshot_req_ring;
  logic [95:0] snapshot_data;

  attn_sync u_snapshot_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_ack),
    .q   (snapshot_ack_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_req <= 1'b0;
    end else if (!snapshot_req && !snapshot_ack_clk) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_req && snapshot_ack_clk) begin
      snapshot_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !snapshot_req && !snapshot_ack_clk) begin
      snapshot_data <= {status, groups, cycles};
    end
  end

  attn_sync u_snapshot_req_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snapshot_req),
    .q   (snapshot_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_ring;
    end
  end

  // The copies read zero after ring_rst_n until the next snapshot. HELD is
  // copied only while held_fresh says that the snapshot is newer than the
  // present HOLD in the clk domain, and a write to CONTROL clears it.
  logic held_fresh;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_copy <= 32'd0;
      groups_copy <= 32'd0;
      cycles_copy <= 32'd0;
    end else begin
      if (snapshot_req_ring && !snapshot_ack) begin
        status_copy    <= snapshot_data[95:64];
        status_copy[2] <= held_fresh & snapshot_data[66];
        groups_copy    <= snapshot_data[63:32];
        cycles_copy    <= snapshot_data[31:0];
      end
      if (control_write) begin
        status_copy[2] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Control, ring_clk to clk
  // ==========================================================================

  logic control_req;
  logic control_ack;
  logic control_ack_ring;
  logic control_req_clk;
  logic control_data;
  logic ring_rst_clk;

  attn_sync u_control_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (control_ack),
    .q   (control_ack_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_req <= 1'b0;
    end else if (!control_req && !control_ack_ring) begin
      control_req <= 1'b1;
    end else if (control_req && control_ack_ring) begin
      control_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && !control_req && !control_ack_ring) begin
      control_data <= control_hold;
    end
  end

  // The clk side of this handshake belongs to the ring slice and takes
  // ring_rst_n, not rst_n, so that transfers go on while rst_n is low and
  // HOLD is current when the sequencer leaves reset. hold clears only with
  // both resets, which keeps it defined after power-up and scan shift.
  attn_sync u_ring_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_clk)
  );

  attn_sync u_control_req_sync (
    .clk (clk),
    .rst (ring_rst_clk),
    .d   (control_req),
    .q   (control_req_clk)
  );

  always_ff @(posedge clk) begin
    if (ring_rst_clk) begin
      control_ack <= 1'b0;
    end else begin
      control_ack <= control_req_clk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && ring_rst_clk) begin
      hold <= 1'b0;
    end else if (control_req_clk && !control_ack) begin
      hold <= control_data;
    end
  end

  // ==========================================================================
  // HELD against the present HOLD
  // ==========================================================================

  // After a write to CONTROL, the next control request loads the present
  // HOLD (held_loaded), and the clk side takes it before it acknowledges
  // (held_taken). The first snapshot copied after that may have been loaded
  // before the acknowledge, so HELD is copied from the second one on
  // (held_fresh): it was loaded after the clk side saw the first one's
  // acknowledge.
  logic held_loaded;
  logic held_taken;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || control_write) begin
      held_loaded <= 1'b0;
      held_taken  <= 1'b0;
      held_fresh  <= 1'b0;
    end else begin
      if (!control_req && !control_ack_ring) begin
        held_loaded <= 1'b1;
      end
      if (held_loaded && control_req && control_ack_ring) begin
        held_taken <= 1'b1;
      end
      if (snapshot_req_ring && !snapshot_ack) begin
        held_fresh <= held_taken;
      end
    end
  end

endmodule
