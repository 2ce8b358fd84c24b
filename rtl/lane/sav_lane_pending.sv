// Pending-write buffer

module sav_lane_pending
  import sav_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [2:0][7:0]       candidate_bucket,
  input  logic [2:0]            candidate_select,

  input  logic [7:0]            update_bucket,
  input  logic                  update_possible,
  input  logic                  update_is_learn,
  output logic                  bypass_hit,
  output metadata_word_t        bypass_meta,
  output logic [3:0][63:0]      bypass_iid,
  output logic [3:0]            bypass_changed,
  output logic                  entry_available,

  input  logic                  update_enable,
  input  metadata_word_t        update_meta,
  input  logic [3:0]            update_insert,
  input  logic [63:0]           update_iid,

  output logic                  writeback_request,
  input  logic                  writeback_grant,
  output logic [7:0]            writeback_bucket,
  output metadata_word_t        writeback_meta,
  output logic [3:0][63:0]      writeback_iid,
  output logic [3:0]            writeback_changed
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][7:0]      entry_bucket;
  metadata_word_t               entry_meta [ENTRIES];
  logic [3:0][63:0]             entry_iid [ENTRIES];
  logic [ENTRIES-1:0][3:0]      entry_changed;

  logic [ENTRIES-1:0]           select_q;
  logic [ENTRIES-1:0]           select_valid;
  logic [ENTRIES-1:0]           free;
  logic [ENTRIES-1:0]           allocate;
  logic                         free_one;
  logic                         free_two;
  logic [ENTRIES-1:0]           target;
  logic [ENTRIES-1:0]           existing;
  logic                         update_match;
  logic [ENTRIES-1:0]           select_next;
  logic [ENTRIES-1:0]           entry_write;
  logic [ENTRIES-1:0]           writeback_select;
  logic [1:0]                   writeback_pointer;

  logic                         forward_hit;
  metadata_word_t               forward_meta;
  logic [3:0][63:0]             forward_iid;
  logic [3:0]                   forward_changed;
  metadata_word_t               existing_meta;
  logic [3:0][63:0]             existing_iid;
  logic [3:0]                   existing_changed;
  logic [3:0][63:0]             merged_iid;

  // Present the forwarded words, registered at the end of stage 2
  assign bypass_hit = forward_hit;
  assign bypass_meta = forward_meta;
  assign bypass_iid = forward_iid;
  assign bypass_changed = forward_changed & {4{forward_hit}};

  // Count free entries and pick the lowest one
  assign free = ~entry_valid;
  assign free_one = |free;
  assign free_two = (free[0] & |free[3:1]) | (free[1] & |free[3:2]) | (free[2] & free[3]);
  assign allocate[0] = free[0];
  assign allocate[1] = free[1] & ~free[0];
  assign allocate[2] = free[2] & ~|free[1:0];
  assign allocate[3] = free[3] & ~|free[2:0];

  // Keep one entry back from learns for aging and host updates
  assign entry_available = bypass_hit | (update_is_learn ? free_two : free_one);

  assign select_valid = select_q & entry_valid;
  assign target = bypass_hit ? select_valid : allocate;

  // Compare every candidate bucket with the entries and with the update in flight, then select.
  // The late source-unspecified decision then only steers the last mux.
  always_comb begin
    existing = '0;
    update_match = 1'b0;
    for (int k = 0; k < 3; k++) begin
      update_match = update_match | (candidate_select[k] & update_possible & (update_bucket == candidate_bucket[k]));
      for (int i = 0; i < ENTRIES; i++) begin
        existing[i] = existing[i] | (candidate_select[k] & entry_valid[i] & (entry_bucket[i] == candidate_bucket[k]));
      end
    end
  end

  assign select_next = existing | (target & {ENTRIES{update_match}});

  // Select the words of a matching entry
  always_comb begin
    existing_meta = '0;
    existing_iid = '0;
    existing_changed = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      existing_meta = existing_meta | (entry_meta[i] & {64{existing[i]}});
      existing_iid = existing_iid | (entry_iid[i] & {256{existing[i]}});
      existing_changed = existing_changed | (entry_changed[i] & {4{existing[i]}});
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign merged_iid[w] = update_insert[w] ? update_iid : bypass_iid[w];
  end

  // Forward the update in flight when it holds the same bucket, so that stage 3 starts from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
      forward_hit <= 1'b0;
    end else begin
      select_q <= select_next;
      forward_hit <= (|existing) | (update_match & (bypass_hit | update_enable));
    end
  end

  logic forward_clk;

  sav_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     ((|existing) | update_match),
    .test_enable(scan_en),
    .gated_clk  (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (update_match) begin
      forward_meta <= update_meta;
      forward_iid <= merged_iid;
      forward_changed <= bypass_changed | update_insert;
    end else begin
      forward_meta <= existing_meta;
      forward_iid <= existing_iid;
      forward_changed <= existing_changed;
    end
  end

  assign entry_write = target & {ENTRIES{update_enable}};

  // Choose the write-back entry, round-robin from the pointer
  always_comb begin
    logic found;
    logic [1:0] index;
    found = 1'b0;
    writeback_select = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      index = writeback_pointer + 2'(k);
      if (entry_valid[index] && !found) begin
        writeback_select[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign writeback_request = |entry_valid;

  always_comb begin
    writeback_bucket = '0;
    writeback_meta = '0;
    writeback_iid = '0;
    writeback_changed = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      writeback_bucket = writeback_bucket | (entry_bucket[i] & {8{writeback_select[i]}});
      writeback_meta = writeback_meta | (entry_meta[i] & {64{writeback_select[i]}});
      writeback_iid = writeback_iid | (entry_iid[i] & {256{writeback_select[i]}});
      writeback_changed = writeback_changed | (entry_changed[i] & {4{writeback_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_pointer <= '0;
    end else if (writeback_grant) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (writeback_select[i]) begin
          writeback_pointer <= 2'(i + 1);
        end
      end
    end
  end

  // Entry state
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic meta_clk;
    logic [7:0] bucket;
    metadata_word_t word;

    // A merge in the write-back cycle keeps the entry valid, so the merged word is written again later
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (writeback_grant && writeback_select[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_changed[i] <= '0;
      end else if (entry_write[i]) begin
        entry_changed[i] <= (entry_changed[i] & {4{entry_valid[i]}}) | update_insert;
      end
    end

    // Open the gate for every possible update of this entry. Without an update the word
    // presented equals the entry's own word, and a free entry stays invalid.
    sav_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     (update_possible & target[i]),
      .test_enable(scan_en),
      .gated_clk  (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      bucket <= update_bucket;
      word <= update_meta;
    end

    assign entry_bucket[i] = bucket;
    assign entry_meta[i] = word;

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic iid_clk;
      logic [63:0] way_iid;

      sav_clock_gate u_iid_gate (
        .clk        (clk),
        .enable     (entry_write[i] & update_insert[w]),
        .test_enable(scan_en),
        .gated_clk  (iid_clk)
      );

      always_ff @(posedge iid_clk) begin
        way_iid <= update_iid;
      end

      assign entry_iid[i][w] = way_iid;
    end
  end

`ifndef SYNTHESIS
  logic writeback_last;

  always @(posedge clk) begin
    writeback_last <= writeback_grant;
  end

  // Check that no two entries hold one bucket, and that the forwarded hit agrees with the entries.
  // The cycle after a write-back is skipped, because no op follows a write-back into stage 3.
  always @(posedge clk) begin
    if (!reset) begin
      if (!writeback_last) begin
        assert (forward_hit == |select_valid)
        else $error("sav_lane_pending: forwarded hit %0d, entry select %b", forward_hit, select_valid);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_bucket[i] == entry_bucket[j]))
          else $error("sav_lane_pending: entries %0d and %0d hold bucket %0d", i, j, entry_bucket[i]);
        end
      end
    end
  end
`endif

endmodule
