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

  logic [ENTRIES-1:0]           select_if_kept;
  logic [ENTRIES-1:0]           select_if_written;

  // Use the registered select only while its entry is valid. A valid entry
  // never changes its bucket, so this also proves that it holds the bucket.
  assign select_valid = select_q & entry_valid;
  assign bypass_hit = |select_valid;

  // Copies of the select for the bypass multiplexers, one for each group of
  // 32 bits: two groups of metadata and two of each way's interface ID. The
  // select alone drove all 320 bits through a buffer tree (375 ps at SS in
  // lane run 5). Kept, so that synthesis does not merge the equal copies;
  // each copy is placed beside its group.
  localparam int SELECT_GROUPS = 10;
  logic [SELECT_GROUPS-1:0][ENTRIES-1:0] select_copy_q;
  logic [ENTRIES-1:0][319:0] entry_word;
  logic [319:0] bypass_word;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_word
    assign entry_word[i] = {entry_iid[i], entry_meta[i]};
  end

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select_copy
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        select_copy_q[g] <= '0;
      end else begin
        select_copy_q[g] <= select_next;
      end
    end

    // Mux the selected entry from flops, ahead of the macro data
    always_comb begin
      bypass_word[g*32 +: 32] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        bypass_word[g*32 +: 32] = bypass_word[g*32 +: 32]
          | (entry_word[i][g*32 +: 32] & {32{select_copy_q[g][i]}});
      end
    end
  end

  assign bypass_meta = bypass_word[63:0];
  assign bypass_iid = bypass_word[319:64];

  always_comb begin
    bypass_changed = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bypass_changed = bypass_changed | (entry_changed[i] & {4{select_valid[i]}});
    end
  end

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

  // Point at the entry that the update in flight will allocate or merge into
  assign select_next = existing | (target & {ENTRIES{update_match}});

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
    end else begin
      select_q <= select_next;
    end
  end

  assign entry_write = target & {ENTRIES{update_enable}};

  // Choose the write-back entry, round-robin from the pointer
  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] valid, input logic [1:0] pointer);
    logic [ENTRIES-1:0] chosen;
    logic found;
    logic [1:0] index;
    chosen = '0;
    found = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      index = pointer + 2'(k);
      if (valid[index] && !found) begin
        chosen[index] = 1'b1;
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  // Register the choice a cycle early, so that the macro write data comes from flops through one
  // AND-OR. It is exact after any cycle without a write-back, because then only the update can
  // add a valid entry and the pointer stays. Write-backs are never granted in consecutive cycles.
  assign select_if_kept = round_robin(entry_valid, writeback_pointer);
  assign select_if_written = round_robin(entry_valid | target, writeback_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_select <= '0;
    end else begin
      writeback_select <= update_enable ? select_if_written : select_if_kept;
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
        .enable     (target[i] & update_insert[w]),
        .test_enable(scan_en),
        .gated_clk  (iid_clk)
      );

      always_ff @(posedge iid_clk) begin
        way_iid <= update_iid;
      end

      assign entry_iid[i][w] = way_iid;
    end
  end

  // Check the early write-back choice and the bypass select
  // The checks start once the buffer has taken a reset, since before that
  // its registers hold whatever they powered up with.
`ifndef SYNTHESIS
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (!reset && checks_armed) begin
      if (writeback_grant) begin
        assert (writeback_select == round_robin(entry_valid, writeback_pointer))
        else $error("sav_lane_pending: write-back choice %b, entries %b", writeback_select, entry_valid);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (select_valid[i] && update_possible) begin
          assert (entry_bucket[i] == update_bucket)
          else $error("sav_lane_pending: entry %0d holds bucket %0d, not %0d", i, entry_bucket[i], update_bucket);
        end
      end
    end
  end

  // Check that no two entries hold one bucket
  always @(posedge clk) begin
    if (!reset && checks_armed) begin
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
