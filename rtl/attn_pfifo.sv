// ===========================================================================
// attn_pfifo.sv : p and shift FIFO, circular buffer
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

  // read comes from a port late in the cycle, so it moves only the read
  // pointer and the count; the entries are written from registered results
  // and never shift.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write) begin
      if (write_pointer == 5'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read) begin
      if (read_pointer == 5'(DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      not_empty <= 1'b0;
    end else if (write && !read) begin
      count     <= count + 5'd1;
      not_empty <= 1'b1;
    end else if (read && !write) begin
      count     <= count - 5'd1;
      not_empty <= count != 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= wr_data;
    end
  end

  // Head select; a pointer past the last entry never occurs and reads zero
  always_comb begin
    rd_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == 5'(index)) begin
        rd_data = entry[index];
      end
    end
  end

endmodule
