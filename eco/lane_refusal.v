// Duplicate-address refusal logic for the routed lane

module lane_refusal (
  input  wire        core_clk,

  // Stage 3 compare, from the frozen netlist
  input  wire        learn_take,
  input  wire        any_hit,
  input  wire        iid_match_0,
  input  wire        iid_part_1a,
  input  wire        iid_part_1b,
  input  wire        iid_miss_2a,
  input  wire        iid_miss_2b,
  input  wire        iid_miss_3,
  input  wire        sub_match_0,
  input  wire        sub_match_1,
  input  wire        sub_miss_2,
  input  wire        sub_match_3,
  input  wire        valid_0,
  input  wire        valid_1,
  input  wire        valid_2,
  input  wire        invalid_3,
  input  wire [2:0]  event_kind_next,

  // Update terms of the frozen netlist, gated at their drivers
  input  wire        update_enable,
  input  wire        update_enable_n,
  input  wire        insert_low,
  input  wire        insert_2_n,
  input  wire        insert_3_n,

  output wire        update_enable_kept,
  output wire        update_enable_kept_n,
  output wire        insert_low_kept,
  output wire        insert_low_refresh,
  output wire        insert_2_kept_n,
  output wire        insert_3_kept_n,
  output wire [2:0]  event_kind_refused,

  // Stage 4 registers, as their QN outputs
  input  wire [2:0]  s4_event_kind_n,
  input  wire [2:0]  s4_operation_n,
  input  wire        s4_event_valid_n,
  input  wire        reset_n,
  input  wire [3:0]  occupied_n,
  input  wire        evt_ready,
  input  wire [3:0]  verdict_next,
  input  wire [6:0]  reason_count_next,
  input  wire [11:0] event_reason_next,

  output wire [3:0]  verdict_refused,
  output wire [6:0]  reason_count_refused,
  output wire [11:0] event_reason_refused,

  // Register port
  input  wire        request_valid_n,
  input  wire        request_wr_n,
  input  wire [11:0] request_addr_n,
  input  wire        clear_active_n,
  input  wire [31:0] read_data_next,

  output wire [31:0] read_data_refused
);

  // Find a duplicate way in stage 3
  wire [3:0] sub_match;
  wire [3:0] way_valid;
  wire [3:0] way_candidate;
  wire       candidate_2_n;
  wire       candidate_3_n;
  wire [3:0] way_duplicate;
  wire       duplicate_01_n;
  wire       duplicate_23_n;
  wire       learn_duplicate;
  wire       learn_duplicate_n;
  wire       learn_refused;
  wire       learn_refused_n;

  assign sub_match = {sub_match_3, ~sub_miss_2, sub_match_1, sub_match_0};
  assign way_valid = {~invalid_3, valid_2, valid_1, valid_0};
  assign way_candidate = {4{learn_take}} & ~sub_match & way_valid;
  assign candidate_2_n = ~way_candidate[2];
  assign candidate_3_n = ~way_candidate[3];

  // Meet the interface-ID match, the latest term, in the first gate. The
  // learn, subscriber and valid terms settle about 50 ps earlier.
  AND2x2_ASAP7_75t_L u_duplicate_0 (.A(iid_match_0), .B(way_candidate[0]), .Y(way_duplicate[0]));
  AND3x1_ASAP7_75t_L u_duplicate_1 (.A(iid_part_1a), .B(iid_part_1b), .C(way_candidate[1]), .Y(way_duplicate[1]));
  NOR3x1_ASAP7_75t_L u_duplicate_2 (.A(iid_miss_2a), .B(iid_miss_2b), .C(candidate_2_n), .Y(way_duplicate[2]));
  NOR2x1_ASAP7_75t_L u_duplicate_3 (.A(iid_miss_3), .B(candidate_3_n), .Y(way_duplicate[3]));
  NOR2x1_ASAP7_75t_L u_duplicate_01 (.A(way_duplicate[0]), .B(way_duplicate[1]), .Y(duplicate_01_n));
  NOR2x1_ASAP7_75t_L u_duplicate_23 (.A(way_duplicate[2]), .B(way_duplicate[3]), .Y(duplicate_23_n));
  NAND2x1_ASAP7_75t_L u_learn_duplicate (.A(duplicate_01_n), .B(duplicate_23_n), .Y(learn_duplicate));
  AND2x2_ASAP7_75t_L u_learn_duplicate_n (.A(duplicate_01_n), .B(duplicate_23_n), .Y(learn_duplicate_n));
  NOR2x1_ASAP7_75t_L u_learn_refused (.A(learn_duplicate_n), .B(any_hit), .Y(learn_refused));
  OR2x2_ASAP7_75t_L u_learn_refused_n (.A(learn_duplicate_n), .B(any_hit), .Y(learn_refused_n));

  // Gate the buffer-write enable and the insert terms at their drivers.
  // The insert term of ways 0 and 1 also feeds the refresh of ways 2 and 3,
  // which a duplicate with a hit must not stop, so way 3 takes the refusal
  // and way 2 the ungated term.
  AND2x4_ASAP7_75t_L u_update_enable (.A(update_enable), .B(learn_refused_n), .Y(update_enable_kept));
  OR2x4_ASAP7_75t_L u_update_enable_n (.A(update_enable_n), .B(learn_refused), .Y(update_enable_kept_n));
  AND2x4_ASAP7_75t_L u_insert_low (.A(insert_low), .B(learn_duplicate_n), .Y(insert_low_kept));
  AND2x2_ASAP7_75t_L u_insert_low_refresh (.A(insert_low), .B(learn_refused_n), .Y(insert_low_refresh));
  OR2x4_ASAP7_75t_L u_insert_2_n (.A(insert_2_n), .B(learn_duplicate), .Y(insert_2_kept_n));
  OR2x4_ASAP7_75t_L u_insert_3_n (.A(insert_3_n), .B(learn_duplicate), .Y(insert_3_kept_n));

  assign event_kind_refused = learn_refused ? 3'd6 : event_kind_next;

  // Decode stage 4
  wire [2:0] s4_event_kind;
  wire [2:0] s4_operation;
  wire       s4_refused;
  wire       s4_lookup;
  wire       reset;
  wire       refused_verdict;

  assign s4_event_kind = ~s4_event_kind_n;
  assign s4_operation = ~s4_operation_n;
  assign reset = ~reset_n;
  assign s4_refused = s4_event_kind == 3'd6;
  assign s4_lookup = s4_operation == 3'd1;
  assign refused_verdict = s4_lookup & s4_refused;

  // Drop a refused learn with reason 7
  assign verdict_refused[0] = verdict_next[0] & ~refused_verdict;
  assign verdict_refused[3:1] = verdict_next[3:1] | {3{refused_verdict & ~reset}};
  assign reason_count_refused = reason_count_next & {7{~s4_refused}};

  // Queue the event with reason 7 in the entry that it fills
  wire [4:0] occupied;
  wire       pop;
  wire [4:0] remaining;
  wire [3:0] fill;

  assign occupied = {1'b0, ~occupied_n};
  assign pop = occupied[0] & evt_ready;
  assign remaining = {1'b0, pop ? occupied[4:1] : occupied[3:0]};
  assign fill[0] = ~remaining[0];
  assign fill[1] = ~remaining[1] & remaining[0];
  assign fill[2] = ~remaining[2] & remaining[1];
  assign fill[3] = ~remaining[3] & remaining[2];

  wire refused_push;

  assign refused_push = refused_verdict & ~reset & ~s4_event_valid_n & ~remaining[3];

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      assign event_reason_refused[3*entry +: 3] = event_reason_next[3*entry +: 3] | {3{refused_push & fill[entry]}};
    end
  endgenerate

  // Count the refusals
  wire        request_select;
  wire        count_clear;
  wire        count_read;
  wire        count_strobe;
  wire        count_next;
  wire [31:0] total;
  wire [31:0] total_next;

  assign request_select = ~request_valid_n & clear_active_n & (~request_addr_n == 12'h047);
  assign count_clear = request_select & ~request_wr_n;
  assign count_read = request_select & request_wr_n & ~reset;
  assign count_next = refused_verdict & ~reset;
  assign total_next = (reset | count_clear) ? 32'd0 : (count_strobe ? total + 32'd1 : total);
  assign read_data_refused = read_data_next | (total & {32{count_read}});

  wire        count_strobe_n;
  wire [31:0] total_n;

  assign count_strobe = ~count_strobe_n;
  assign total = ~total_n;

  DFFHQNx1_ASAP7_75t_L u_count_flop (.CLK(core_clk), .D(count_next), .QN(count_strobe_n));

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_total
      DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(total_next[bit_index]), .QN(total_n[bit_index]));
    end
  endgenerate

endmodule
