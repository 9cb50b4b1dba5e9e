// ===========================================================================
// attn_entry.sv : north entry, key and value capture and skew
// ===========================================================================

module attn_entry (
  input  logic          clk,
  input  logic [511:0]  key_data,
  input  logic          key_accept,
  input  logic [511:0]  value_data,
  input  logic          value_accept,
  output logic [511:0]  key_column,
  output logic [7:0]    key_column_valid,
  output logic [511:0]  value_column,
  output logic [7:0]    value_column_valid,
  output logic          key_nan_seen,
  output logic [63:0]   value_nan_seen
);

  // Capture at the pins
  // Data is taken every cycle without an enable; only the accept flags qualify
  // it, so the wide capture registers need no select logic.
  logic [511:0] key_capture;
  logic [511:0] value_capture;
  logic         key_flag;
  logic         value_flag;

  always_ff @(posedge clk) begin
    key_capture   <= key_data;
    value_capture <= value_data;
    key_flag      <= key_accept;
    value_flag    <= value_accept;
  end

  // NaN detection on the captured rows
  logic [63:0] key_element_nan;
  logic [63:0] value_element_nan;

  always_comb begin
    for (int element = 0; element < 64; element++) begin
      key_element_nan[element]   = key_capture[8*element +: 7] == 7'h7f;
      value_element_nan[element] = value_capture[8*element +: 7] == 7'h7f;
    end
  end

  assign key_nan_seen   = key_flag & (|key_element_nan);
  assign value_nan_seen = value_element_nan & {64{value_flag}};

  // Column skew
  // Column c lies at rank h from the spine (west c = 0..3 is h = 4 - c, east
  // c = 4..7 is h = c - 3). Keys wait 4 - h cycles and values h - 1 cycles, and
  // the bytes are reordered so that byte j of a column feeds PE j, counted from
  // the spine.
  for (genvar column = 0; column < 8; column++) begin : g_column
    localparam int RANK       = (column < 4) ? 4 - column : column - 3;
    localparam int KEY_DELAY   = 4 - RANK;
    localparam int VALUE_DELAY = RANK - 1;

    logic [63:0] key_bytes;
    logic [63:0] value_bytes;

    always_comb begin
      for (int pe = 0; pe < 8; pe++) begin
        if (column < 4) begin
          key_bytes[8*pe +: 8]   = key_capture[64*column + 8*(7 - pe) +: 8];
          value_bytes[8*pe +: 8] = value_capture[64*column + 8*(7 - pe) +: 8];
        end else begin
          key_bytes[8*pe +: 8]   = key_capture[64*column + 8*pe +: 8];
          value_bytes[8*pe +: 8] = value_capture[64*column + 8*pe +: 8];
        end
      end
    end

    // Key delay line
    logic [64:0] key_stage [KEY_DELAY+1];

    assign key_stage[0] = {key_flag, key_bytes};

    for (genvar stage = 1; stage <= KEY_DELAY; stage++) begin : g_key_stage
      always_ff @(posedge clk) begin
        key_stage[stage] <= key_stage[stage-1];
      end
    end

    assign key_column[64*column +: 64] = key_stage[KEY_DELAY][63:0];
    assign key_column_valid[column]    = key_stage[KEY_DELAY][64];

    // Value delay line
    logic [64:0] value_stage [VALUE_DELAY+1];

    assign value_stage[0] = {value_flag, value_bytes};

    for (genvar stage = 1; stage <= VALUE_DELAY; stage++) begin : g_value_stage
      always_ff @(posedge clk) begin
        value_stage[stage] <= value_stage[stage-1];
      end
    end

    assign value_column[64*column +: 64] = value_stage[VALUE_DELAY][63:0];
    assign value_column_valid[column]    = value_stage[VALUE_DELAY][64];
  end

endmodule
