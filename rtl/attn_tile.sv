// =============================================================================
// attn_tile.sv : hardened tile of ROWS x 8 processing elements
// =============================================================================

module attn_tile #(
  parameter int ROWS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out,
  input  logic [63:0]        key_in,
  input  logic               key_in_valid,
  output logic [63:0]        key_out,
  output logic               key_out_valid,
  input  logic [63:0]        value_in,
  input  logic               value_in_valid,
  output logic [63:0]        value_out,
  output logic               value_out_valid,
  input  logic [ROWS*44-1:0] score_in,
  output logic [ROWS*44-1:0] score_out,
  output logic [ROWS-1:0]    score_out_valid,
  input  logic [ROWS*17-1:0] bcast_in,
  output logic [ROWS*17-1:0] bcast_out
);

  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_LOAD   = 3'd1;
  localparam logic [2:0] OP_ACC    = 3'd2;
  localparam logic [2:0] OP_DLOAD  = 3'd3;
  localparam logic [2:0] OP_DSHIFT = 3'd4;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // ---------------------------------------------------------------------------
  // Key and value pin registers
  // ---------------------------------------------------------------------------

  logic [63:0] key_q;
  logic [63:0] value_q;
  logic        key_valid_q;
  logic        value_valid_q;
  logic        product_valid_q;
  logic        sum_valid_q;

  always_ff @(posedge clk) begin
    key_q   <= key_in;
    value_q <= value_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid_q     <= 1'b0;
      value_valid_q   <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else begin
      key_valid_q     <= key_in_valid;
      value_valid_q   <= value_in_valid;
      product_valid_q <= key_valid_q;
      sum_valid_q     <= product_valid_q;
    end
  end

  assign key_out         = key_q;
  assign key_out_valid   = key_valid_q;
  assign value_out       = value_q;
  assign value_out_valid = value_valid_q;

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    // broadcast pin register
    logic [2:0]  op_q;
    logic [7:0]  data_q;
    logic [5:0]  arg_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        op_q <= OP_NOP;
      end else begin
        op_q <= bcast_in[r * 17 + 14 +: 3];
      end
    end

    always_ff @(posedge clk) begin
      data_q <= bcast_in[r * 17 + 6 +: 8];
      arg_q  <= bcast_in[r * 17 +: 6];
    end

    // forward outward, LOAD hop count less one
    logic [2:0] op_out;
    logic [1:0] hops_out;

    always_comb begin
      op_out   = op_q;
      hops_out = arg_q[1:0];
      if (op_q == OP_LOAD) begin
        hops_out = arg_q[1:0] - 2'd1;
        if (arg_q[1:0] == 2'd0) begin
          op_out = OP_NOP;
        end
      end
    end

    assign bcast_out[r * 17 +: 17] = {op_out, data_q, arg_q[5:2], hops_out};

    // op decode
    logic load_now;
    logic accumulate_now;
    logic drain_load_now;
    logic drain_shift_now;

    assign load_now        = ~reset & (op_q == OP_LOAD) & (arg_q[1:0] == 2'd0);
    assign accumulate_now  = ~reset & (op_q == OP_ACC);
    assign drain_load_now  = ~reset & (op_q == OP_DLOAD);
    assign drain_shift_now = ~reset & (op_q == OP_DSHIFT);

    // Shift selects, one-hot per stage (steps of 1, 4 and 16). The default
    // passes the accumulator through, and an empty coarse stage clears it
    // (d = 63 and the drain shift).
    logic [11:0] shift_select;

    always_comb begin
      shift_select = 12'b0001_0001_0001;
      if (accumulate_now) begin
        shift_select[3:0]  = 4'b0001 << arg_q[1:0];
        shift_select[7:4]  = 4'b0001 << arg_q[3:2];
        shift_select[11:8] = (arg_q == 6'd63) ? 4'b0000 : 4'b0001 << arg_q[5:4];
      end
      if (drain_shift_now) begin
        shift_select[11:8] = 4'b0000;
      end
    end

    // second stage of the op
    logic       load_q;
    logic [7:0] load_data_q;
    logic       accumulate_q;
    logic       drain_load_q;
    logic       drain_shift_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        load_q        <= 1'b0;
        accumulate_q  <= 1'b0;
        drain_load_q  <= 1'b0;
        drain_shift_q <= 1'b0;
      end else begin
        load_q        <= load_now;
        accumulate_q  <= accumulate_now;
        drain_load_q  <= drain_load_now;
        drain_shift_q <= drain_shift_now;
      end
    end

    always_ff @(posedge clk) begin
      load_data_q <= data_q;
    end

    // Gates open while an op is in flight, and during reset so that the
    // reset reaches every gated register.
    logic gate_enable;

    assign gate_enable = reset | accumulate_now | drain_shift_now | load_q | accumulate_q | drain_shift_q;

    // processing elements, PE 0 at the inner edge
    logic        [7:0]  query       [8];
    logic        [7:0]  query_in    [8];
    logic signed [36:0] product     [8];
    logic signed [43:0] accumulator [8];
    logic signed [43:0] drain_in    [8];

    always_comb begin
      query_in[0] = load_data_q;
      drain_in[7] = score_in[r * 44 +: 44];
      for (int j = 1; j < 8; j++) begin
        query_in[j]     = query[j - 1];
        drain_in[j - 1] = accumulator[j];
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_pe
      attn_pe pe (
        .clk          (clk),
        .scan_en      (scan_en),
        .gate_enable  (gate_enable),
        .key          (key_q[j * 8 +: 8]),
        .value        (value_q[j * 8 +: 8]),
        .p            (data_q[6:0]),
        .accumulate   (accumulate_now),
        .drain_shift  (drain_shift_now),
        .shift_select (shift_select),
        .load         (load_q),
        .query_in     (query_in[j]),
        .drain_in     (drain_in[j]),
        .query        (query[j]),
        .product      (product[j]),
        .accumulator  (accumulator[j])
      );
    end

    // eight-product sum
    logic signed [39:0] row_sum;
    logic signed [39:0] row_sum_q;

    always_comb begin
      row_sum = '0;
      for (int j = 0; j < 8; j++) begin
        row_sum = row_sum + 40'(product[j]);
      end
    end

    always_ff @(posedge clk) begin
      row_sum_q <= row_sum;
    end

    // score out, the chain sum or drained accumulators
    logic signed [43:0] chain_sum;
    logic signed [43:0] score_q;
    logic               score_valid_q;

    assign chain_sum = 44'(row_sum_q) + $signed(score_in[r * 44 +: 44]);

    always_ff @(posedge clk) begin
      if (drain_load_q) begin
        score_q <= accumulator[0];
      end else if (drain_shift_q) begin
        score_q <= accumulator[1];
      end else if (sum_valid_q) begin
        score_q <= chain_sum;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        score_valid_q <= 1'b0;
      end else begin
        score_valid_q <= sum_valid_q | drain_load_q | drain_shift_q;
      end
    end

    assign score_out[r * 44 +: 44] = score_q;
    assign score_out_valid[r]      = score_valid_q;

  end

endmodule
