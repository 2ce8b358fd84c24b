// Event queue

module sav_lane_events
  import sav_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   push,
  input  event_t                 push_event,
  output logic                   lost,

  output logic                   evt_valid,
  output logic [EVENT_WIDTH-1:0] evt_data,
  input  logic                   evt_ready
);

  localparam int DEPTH = 4;

  // Entry 0 drives the pins, later entries shift down. A packed array, so
  // that the netlist names its registers as the RTL does: as an unpacked
  // array synthesis named them entry[0..1][0..185] for the RTL's
  // entry[0..3][0..92], and the sign-off name match paired them wrongly.
  event_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] fill;
  logic             pop;
  logic             accept;
  logic             loss_pending;
  event_t           queued_event;

  assign pop = occupied[0] & evt_ready;
  assign remaining = pop ? (occupied >> 1) : occupied;
  assign accept = push & ~remaining[DEPTH-1];
  assign lost = push & remaining[DEPTH-1];

  // Fill the first free place after the pop
  assign fill[0] = accept & ~remaining[0];
  for (genvar i = 1; i < DEPTH; i++) begin : g_fill
    assign fill[i] = accept & ~remaining[i] & remaining[i-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | fill;
    end
  end

  // Mark the first event queued after a loss
  always_comb begin
    queued_event = push_event;
    queued_event.loss = loss_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loss_pending <= 1'b0;
    end else if (lost) begin
      loss_pending <= 1'b1;
    end else if (accept) begin
      loss_pending <= 1'b0;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    event_t next_entry;

    if (i == DEPTH - 1) begin : g_last
      assign next_entry = '0;
    end else begin : g_shift
      assign next_entry = entry[i+1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry[i] <= '0;
      end else if (fill[i]) begin
        entry[i] <= queued_event;
      end else if (pop) begin
        entry[i] <= next_entry;
      end
    end
  end

  assign evt_valid = occupied[0];
  assign evt_data = entry[0];

endmodule
