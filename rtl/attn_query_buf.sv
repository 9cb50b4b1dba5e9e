// ===========================================================================
// attn_query_buf.sv : query SRAM, beat load and group fill
// ===========================================================================

module attn_query_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rst_n_pin,
  input  logic         port_enable,

  input  logic         query_valid,
  input  logic [2:0]   query_slot,
  input  logic [255:0] query_data,
  input  logic [5:0]   query_scale,
  output logic         query_ready,

  input  logic         fill_start,
  input  logic [2:0]   fill_slot,
  output logic         fill_valid,
  output logic [4:0]   fill_word,
  output logic [63:0]  fill_data,
  output logic         fill_done,
  output logic [5:0]   fill_scale,
  output logic [3:0]   fill_nan
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic       accept;
  logic [2:0] beat_count [8];
  logic [5:0] slot_scale [8];

  assign accept = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < 8; slot++) begin
        beat_count[slot] <= 3'd0;
        slot_scale[slot] <= 6'd0;
      end
    end else if (accept) begin
      beat_count[query_slot] <= beat_count[query_slot] + 3'd1;
      slot_scale[query_slot] <= query_scale;
    end
  end

  // ==========================================================================
  // Beat writes
  // ==========================================================================

  // An accepted beat is written as four words on the next four cycles. It
  // shifts down one word a cycle, so word 0 of the register always holds the
  // word being written. beat_base is the slot and beat, the word address less
  // its two low bits.
  logic [255:0] beat_data;
  logic [5:0]   beat_base;
  logic         writing;
  logic [1:0]   write_word;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= query_data;
    end else begin
      beat_data <= {64'd0, beat_data[255:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_base <= {query_slot, beat_count[query_slot]};
    end
  end

  // The writes of a beat accepted with the rst_n pin high run to their end
  // although rst_n falls in between (the Attention Array Interface, section
  // 5). pin_history[i] is the pin i + 1 edges ago, so pin_history[write_word]
  // tells whether the beat was accepted with the pin high. A beat accepted in
  // the first cycle of rst_n low is discarded and not written.
  logic [3:0] pin_history;
  logic       write_permit;

  always_ff @(posedge clk) begin
    pin_history <= {pin_history[2:0], rst_n_pin};
  end

  always_ff @(posedge clk) begin
    if (rst && pin_history == 4'd0) begin
      writing    <= 1'b0;
      write_word <= 2'd0;
    end else if (accept) begin
      writing    <= 1'b1;
      write_word <= 2'd0;
    end else if (writing) begin
      writing    <= write_word != 2'd3;
      write_word <= write_word + 2'd1;
    end
  end

  // After a scan shift every register holds shifted data, and pin_history
  // holds the pin's low only four edges after scan_en falls. shift_seen is on
  // no scan chain, so it takes scan_en during the shift itself, and together
  // with shift_recent it bars the writes over those four cycles.
  logic       shift_seen;
  logic [2:0] shift_recent;

  always_ff @(posedge clk) begin
    shift_seen   <= scan_en;
    shift_recent <= {shift_recent[1:0], shift_seen};
  end

  assign write_permit = writing & pin_history[write_word] & ~shift_seen & ~(|shift_recent);

  // ==========================================================================
  // Fill reads
  // ==========================================================================

  // The reads wait for the words of any beat accepted up to the fill_start
  // cycle, and then run for 32 cycles without a break, because query_ready
  // is low from the cycle after fill_start.
  logic [2:0] group_slot;
  logic       fill_pending;
  logic [4:0] read_word;
  logic       read_issue;

  assign read_issue = fill_pending & ~writing;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      group_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      read_word    <= 5'd0;
    end else begin
      if (fill_start) begin
        fill_pending <= 1'b1;
      end else if (read_issue && read_word == 5'd31) begin
        fill_pending <= 1'b0;
      end
      if (read_issue) begin
        read_word <= read_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pending) begin
      fill_scale <= slot_scale[group_slot];
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign sram_enable     = writing | read_issue;
  assign sram_address    = writing ? {beat_base, write_word} : {group_slot, read_word};
  assign sram_write_data = beat_data[63:0];

  attn_sram u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n_pin  (rst_n_pin),
    .keep_write (write_permit),
    .enable     (sram_enable),
    .write      (writing),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Fill output
  // ==========================================================================

  // Read data is registered straight from the macro, with no logic in front,
  // because its clock-to-output time is known only at the typical corner.
  logic       read_valid;
  logic [4:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      fill_valid <= 1'b0;
      fill_done  <= 1'b0;
    end else begin
      read_valid <= read_issue;
      fill_valid <= read_valid;
      fill_done  <= fill_valid && fill_word == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_word;
    fill_word  <= read_index;
    fill_data  <= sram_read_data;
  end

  // NaN rows
  logic [3:0] word_nan;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      word_nan[row] = (fill_data[16*row +: 7] == 7'h7F) | (fill_data[16*row + 8 +: 7] == 7'h7F);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_nan <= (fill_word == 5'd0 ? 4'd0 : fill_nan) | word_nan;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Low on the three cycles after an accepted beat, and from the cycle after
  // fill_start through fill_done
  logic fill_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy <= 1'b0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
    end else if (fill_valid && fill_word == 5'd31) begin
      fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= port_enable & ~accept & ~(writing & ~write_word[1])
                   & ~fill_start & ~fill_busy;
    end
  end

endmodule
