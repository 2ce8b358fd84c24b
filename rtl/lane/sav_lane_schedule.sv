// Slot schedule and maintenance arbiter

module sav_lane_schedule (
  input  logic       clk,
  input  logic       reset,

  output logic       desc_ready,
  output logic       slot_lookup,
  output logic       slot_maintenance,
  output logic       clear_active,
  output logic [7:0] clear_address,

  input  logic       writeback_request,
  input  logic       aging_request,
  input  logic       register_request,
  output logic       writeback_grant,
  output logic       aging_grant,
  output logic       register_grant
);

  // Slots at the macro port, one-hot L0, L1, M
  logic [2:0] slot;
  logic       clear_ending;
  logic [2:0] request;
  logic [2:0] grant;
  logic [2:0] last_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 3'b001;
    end else begin
      slot <= {slot[1:0], slot[2]};
    end
  end

  assign slot_lookup = (slot[0] | slot[1]) & ~clear_active;
  assign slot_maintenance = slot[2] & ~clear_active;

  // Clear the prefix and metadata macros, one word per cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Show the slot two cycles ahead, so that a descriptor accepted now reaches stage 2 in an L slot
  assign clear_ending = ~clear_active | (clear_address[7:1] == 7'h7f);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~slot[0] & clear_ending;
    end
  end

  // Share the M slot round-robin between write-back, aging and register access
  assign request = {register_request, aging_request, writeback_request};

  always_comb begin
    logic [2:0] order;
    grant = '0;

    // Rotate so that the requester after the last grant comes first
    case (last_grant)
      3'b001: order = {request[0], request[2], request[1]};
      3'b010: order = {request[1], request[0], request[2]};
      default: order = request;
    endcase

    if (slot_maintenance) begin
      if (order[0]) begin
        grant = last_grant == 3'b001 ? 3'b010 : (last_grant == 3'b010 ? 3'b100 : 3'b001);
      end else if (order[1]) begin
        grant = last_grant == 3'b001 ? 3'b100 : (last_grant == 3'b010 ? 3'b001 : 3'b010);
      end else if (order[2]) begin
        grant = last_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 3'b100;
    end else if (|grant) begin
      last_grant <= grant;
    end
  end

  assign writeback_grant = grant[0];
  assign aging_grant = grant[1];
  assign register_grant = grant[2];

endmodule
