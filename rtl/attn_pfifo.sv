// ===========================================================================
// attn_pfifo.sv : p and shift FIFO, head held in entry 0
// ===========================================================================

module attn_pfifo #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 56
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             read,
  output logic [WIDTH-1:0] rd_data,
  output logic [4:0]       count,
  output logic             not_empty
);

  // Entries move toward entry 0 on every read, so the head comes straight from
  // registers. occupied[i] is set while entry i holds data, and each entry
  // takes its role from two neighbouring bits instead of a count decoder.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] occupied;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      count    <= 5'd0;
    end else if (write && !read) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
      count    <= count + 5'd1;
    end else if (read && !write) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
      count    <= count - 5'd1;
    end
  end

  assign not_empty = occupied[0];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             above_held;
    logic             below_held;
    logic [WIDTH-1:0] above_data;

    if (index == DEPTH - 1) begin : g_top
      assign above_held = 1'b0;
      assign above_data = '0;
    end else begin : g_inner
      assign above_held = occupied[index+1];
      assign above_data = entry[index+1];
    end

    if (index == 0) begin : g_head
      assign below_held = 1'b1;
    end else begin : g_body
      assign below_held = occupied[index-1];
    end

    // Write position
    // With a read the new row goes to the last held entry, which the shift
    // vacates in the same cycle.
    logic last_held;
    logic first_free;
    logic load;
    logic advance;

    assign last_held  = occupied[index] & ~above_held;
    assign first_free = ~occupied[index] & below_held;
    assign load       = write & (read ? last_held : first_free);
    assign advance    = read & above_held;

    always_ff @(posedge clk) begin
      if (load)
        entry[index] <= wr_data;
      else if (advance)
        entry[index] <= above_data;
    end
  end

  assign rd_data = entry[0];

endmodule
