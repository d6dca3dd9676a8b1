// ----------------------------------------------------------------------------
// flush_invariant.sv  Buffer entry order of the flush unit
// ----------------------------------------------------------------------------

module flush_invariant (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             scan_en,
  input  logic             start,
  input  logic             e0_valid,
  input  logic [8:1]       stage_valid,
  input  logic [8:1][6:0]  stage_word,
  input  logic [7:0][63:0] plane_word,
  input  logic             clear_accept,
  input  logic             tile_ready
);

  // --------------------------------------------------------------------------
  // Flush unit
  // --------------------------------------------------------------------------

  logic         flush_read;
  logic [6:0]   flush_word;
  logic         clear_request;
  logic [6:0]   clear_word;
  logic         flush_busy;
  logic         tile_valid;
  logic [127:0] tile_data;
  logic         tile_last;

  // Brought out of the unit by the proof script
  logic [3:0]   reserved;
  logic [1:0]   head;
  logic [1:0]   read_entry;
  logic         release_entry;
  logic         entry_free;

  cmp_flush u_flush (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .start         (start),
    .e0_valid      (e0_valid),
    .stage_valid   (stage_valid),
    .stage_word    (stage_word),
    .flush_read    (flush_read),
    .flush_word    (flush_word),
    .plane_word    (plane_word),
    .clear_request (clear_request),
    .clear_word    (clear_word),
    .clear_accept  (clear_accept),
    .flush_busy    (flush_busy),
    .tile_valid    (tile_valid),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .tile_ready    (tile_ready),
    .reserved      (reserved),
    .head          (head),
    .read_entry    (read_entry),
    .release_entry (release_entry),
    .entry_free    (entry_free)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Every input is free but for two. The unit is in reset in the first cycle
  // (Weidenbach-CMP Interface Specification, Section 6), and the planes
  // accept a clear only while the flush requests it (Weidenbach-CMP Block
  // Implementation Specification, Section 7).
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    assume (!clear_accept || clear_request);
  end

  // --------------------------------------------------------------------------
  // Entry order
  // --------------------------------------------------------------------------

  // The reserved entries run from the head up to the entry before the next
  // read, all four when the two meet and the buffer is full.
  logic [1:0] distance;
  logic [3:0] run;

  assign distance = read_entry - head;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      run[e] = 2'(2'(e) - head) < distance;
    end
  end

  always_comb begin
    if (started) begin
      if (distance == 2'd0) begin
        assert (reserved == 4'b0000 || reserved == 4'b1111);
      end else begin
        assert (reserved == run);
      end
      assert (!reserved[read_entry] || head == read_entry);

      // entry_free keeps its value with the head compare dropped
      assert (entry_free == (!reserved[read_entry] || release_entry));
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  // A read into the head as it is released, with all four entries reserved
  always_comb begin
    if (started) begin
      cover (reserved == 4'b1111 && release_entry && flush_read);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Library clock gate
// ----------------------------------------------------------------------------

// The gated registers hold buffer and output data only, which no assertion
// reads, so the cell passes the clock. A gated clock would need clk2fflogic.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
