// Duplicate-address refusal logic for the routed lane

module lane_refusal (
  input  wire        core_clk,

  // Stage 3 compare, from the frozen netlist and the lane's duplicate gates
  input  wire        any_hit,
  input  wire        learn_duplicate,
  input  wire [3:0]  valid,
  input  wire        available,
  input  wire [2:0]  event_kind_next,
  input  wire [2:0]  command_result_next,

  // Refusal, for the selects of the copied update logic and stage 4
  output wire        learn_refused,
  output wire        learn_refused_n,
  output wire [2:0]  event_kind_refused,
  output wire [2:0]  command_result_refused,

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

  // Refuse a duplicate without a hit. The duplicate itself is formed beside
  // the hit in the lane, from the interface-ID match parts.
  wire any_free;

  assign learn_refused = learn_duplicate & ~any_hit;
  assign learn_refused_n = ~learn_refused;
  assign event_kind_refused = learn_refused ? 3'd6 : event_kind_next;

  // A refused learn sees no entry available, which would report the
  // command as not applied. Report it as inserted, as the changed RTL does.
  assign any_free = ~&valid;
  assign command_result_refused = (learn_refused & available & any_free) ? 3'd1 : command_result_next;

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
