// ----------------------------------------------------------------------------
// cmp_flush.sv  Tile drain, output buffer and clear
// ----------------------------------------------------------------------------

module cmp_flush (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             scan_en,

  input  logic             start,
  input  logic             e0_valid,
  input  logic [8:1]       stage_valid,
  input  logic [8:1][6:0]  stage_word,

  output logic             flush_read,
  output logic [6:0]       flush_word,
  input  logic [7:0][63:0] plane_word,
  output logic             clear_request,
  output logic [6:0]       clear_word,
  input  logic             clear_accept,
  output logic             flush_busy,

  output logic             tile_valid,
  output logic [127:0]     tile_data,
  output logic             tile_last,
  input  logic             tile_ready
);

  // --------------------------------------------------------------------------
  // Flush sequence
  // --------------------------------------------------------------------------

  logic       flush_active;
  logic [7:0] read_count;
  logic [7:0] clear_count;
  logic       last_clear;

  assign flush_word    = read_count[6:0];
  assign clear_word    = clear_count[6:0];
  assign clear_request = flush_active & (clear_count < read_count);
  assign last_clear    = clear_accept & (clear_count == 8'd127);
  assign flush_busy    = flush_active & ~last_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
    end else if (start) begin
      flush_active <= 1'b1;
    end else if (last_clear) begin
      flush_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Hazard against pixels still to be written
  // --------------------------------------------------------------------------

  logic hazard;

  // Every stage up to E8 still holds a write to come, and a read in the cycle
  // of that write would return unknown bits. The input register needs no
  // compare, because a pixel there takes the read port anyway.
  always_comb begin
    hazard = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      hazard = hazard | (stage_valid[k] && stage_word[k] == flush_word);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries and read issue
  // --------------------------------------------------------------------------

  logic [3:0]   reserved;
  logic [3:0]   filled;
  logic         inflight;
  logic [1:0]   inflight_entry;
  logic [8:0]   push_count;
  logic [1:0]   head;
  logic [1:0]   beat;
  logic         skid_valid;
  logic         push;
  logic         release_entry;
  logic [1:0]   read_entry;
  logic         entry_free;
  logic [511:0] entry_data [4];

  // Word w of a tile always lands in entry w mod 4, because a tile holds a
  // multiple of four words.
  assign read_entry    = flush_word[1:0];
  assign head          = push_count[3:2];
  assign beat          = push_count[1:0];
  assign push          = filled[head] & ~skid_valid;
  assign release_entry = push & (beat == 2'd3);
  assign entry_free    = ~reserved[read_entry] | (release_entry & head == read_entry);

  assign flush_read = flush_active
                    & ~read_count[7]
                    & ~e0_valid
                    & ~hazard
                    & entry_free;

  always_ff @(posedge clk) begin
    if (rst || last_clear) begin
      read_count  <= 8'd0;
      clear_count <= 8'd0;
    end else begin
      if (flush_read) begin
        read_count <= read_count + 8'd1;
      end
      if (clear_accept) begin
        clear_count <= clear_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight       <= 1'b0;
      inflight_entry <= 2'd0;
      reserved       <= 4'd0;
      filled         <= 4'd0;
      push_count     <= 9'd0;
    end else begin
      inflight       <= flush_read;
      inflight_entry <= read_entry;
      for (int e = 0; e < 4; e++) begin
        if (flush_read && read_entry == 2'(e)) begin
          reserved[e] <= 1'b1;
        end else if (release_entry && head == 2'(e)) begin
          reserved[e] <= 1'b0;
        end
        if (inflight && inflight_entry == 2'(e)) begin
          filled[e] <= 1'b1;
        end else if (release_entry && head == 2'(e)) begin
          filled[e] <= 1'b0;
        end
      end
      if (push) begin
        push_count <= push_count + 9'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] word;

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (inflight && inflight_entry == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= plane_word;
    end

    assign entry_data[e] = word;
  end

  // --------------------------------------------------------------------------
  // Beat select
  // --------------------------------------------------------------------------

  logic [127:0] push_data;
  logic         push_last;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign push_data[16*c +: 16] = entry_data[head][64*c + 16*beat +: 16];
  end

  assign push_last = &push_count;

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // The upstream pushes only while the skid register is empty, so tile_ready
  // reaches no flop behind these two registers.
  logic         load;
  logic         tile_clk;
  logic         skid_clk;
  logic [127:0] skid_data;
  logic         skid_last;

  logic         valid_held;

  assign load = ~valid_held | tile_ready;

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      valid_held <= 1'b0;
    end else if (load) begin
      valid_held <= skid_valid | push;
    end
  end

  // Masked by the second reset stage at once, as pix_ready is
  assign tile_valid = valid_held & ~rst_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_last  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      tile_last  <= skid_valid ? skid_last : push & push_last;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  cmp_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (load & (skid_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  cmp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~load & push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

endmodule
