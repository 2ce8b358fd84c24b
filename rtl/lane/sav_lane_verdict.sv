// Verdict rules

module sav_lane_verdict
  import sav_lane_pkg::*;
(
  input  logic                   no_session,
  input  logic                   prefix_valid,
  input  action_t                action,
  input  logic                   learn_present,
  input  logic                   source_unspecified,
  input  logic                   source_bindable,
  input  logic                   binding_hit,
  input  logic [PREFIX_BITS-1:0] prefix_difference,
  input  logic [5:0]             prefix_length,

  output logic                   pass,
  output reason_t                reason
);

  logic [5:0]             length;
  logic [PREFIX_BITS-1:0] compared;
  logic                   inside_prefix;

  // Compare the top bits of the source, a length above 56 counts as 56
  assign length = (prefix_length > 6'(PREFIX_BITS)) ? 6'(PREFIX_BITS) : prefix_length;

  for (genvar j = 0; j < PREFIX_BITS; j++) begin : g_mask
    assign compared[j] = length > 6'(PREFIX_BITS - 1 - j);
  end

  assign inside_prefix = ~|(prefix_difference & compared);

  // Take the first row that applies
  always_comb begin
    if (no_session || !prefix_valid) begin
      pass = 1'b0;
      reason = REASON_NO_SESSION;
    end else if (action == ACTION_DROP) begin
      pass = 1'b0;
      reason = REASON_RULE_DROP;
    end else if (action == ACTION_PASS) begin
      pass = 1'b1;
      reason = REASON_RULE_PASS;
    end else if (learn_present) begin
      pass = 1'b1;
      reason = REASON_BINDING_MATCH;
    end else if (source_unspecified && action == ACTION_LEARN) begin
      pass = 1'b1;
      reason = REASON_RULE_PASS;
    end else if (inside_prefix) begin
      pass = 1'b1;
      reason = REASON_PREFIX_MATCH;
    end else if (source_bindable && binding_hit) begin
      pass = 1'b1;
      reason = REASON_BINDING_MATCH;
    end else if (source_bindable) begin
      pass = 1'b0;
      reason = REASON_NO_BINDING;
    end else begin
      pass = 1'b0;
      reason = REASON_OUTSIDE_PREFIX;
    end
  end

endmodule
