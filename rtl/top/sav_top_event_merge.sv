// Event merge

module sav_top_event_merge (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic [7:0]      lane_evt_valid,
  input  logic [7:0][92:0] lane_evt_data,
  output logic [7:0]      lane_evt_ready,
  output logic            evt_valid,
  output logic [95:0]     evt_data,
  input  logic            evt_ready
);

  logic [7:0]       head_valid;
  logic [7:0][92:0] head_data;
  logic [7:0]       head_pop;
  logic             merge_ready;
  logic [2:0]       last_lane;
  logic             grant_found;
  logic [2:0]       grant_lane;
  logic [2:0]       candidate;
  logic [92:0]      grant_data;
  logic [95:0]      merge_data;

  // Buffer each lane at the merge
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    sav_top_skid_buffer #(
      .WIDTH(93)
    ) u_buffer (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .in_valid (lane_evt_valid[lane]),
      .in_data  (lane_evt_data[lane]),
      .in_ready (lane_evt_ready[lane]),
      .out_valid(head_valid[lane]),
      .out_data (head_data[lane]),
      .out_ready(head_pop[lane])
    );
  end

  // Pick the next lane after the last one served
  always_comb begin
    grant_found = 1'b0;
    grant_lane = last_lane;
    for (int offset = 1; offset <= 8; offset++) begin
      candidate = last_lane + 3'(offset);
      if (!grant_found && head_valid[candidate]) begin
        grant_found = 1'b1;
        grant_lane = candidate;
      end
    end
  end

  always_comb begin
    head_pop = '0;
    head_pop[grant_lane] = grant_found && merge_ready;
  end

  assign grant_data = head_data[grant_lane];

  // Insert the lane number and move the loss bit to the top
  assign merge_data = {grant_data[92], grant_lane, grant_data[91:0]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_lane <= 3'd7;
    end else if (grant_found && merge_ready) begin
      last_lane <= grant_lane;
    end
  end

  // Register the stream at the pins
  sav_top_skid_buffer #(
    .WIDTH(96)
  ) u_output (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .in_valid (grant_found),
    .in_data  (merge_data),
    .in_ready (merge_ready),
    .out_valid(evt_valid),
    .out_data (evt_data),
    .out_ready(evt_ready)
  );

endmodule
