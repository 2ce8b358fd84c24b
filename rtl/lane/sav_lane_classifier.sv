// Rule classifier

module sav_lane_classifier
  import sav_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [31:0]                 key,
  output action_t                     action,

  input  logic                        rule_write,
  input  logic [RULE_INDEX_WIDTH-1:0] rule_index,
  input  logic [1:0]                  rule_field,
  input  logic [31:0]                 rule_wdata,
  output logic [31:0]                 rule_rdata
);

  logic [CLASSIFIER_RULES-1:0][31:0] rule_value;
  logic [CLASSIFIER_RULES-1:0][31:0] rule_mask;
  logic [CLASSIFIER_RULES-1:0][1:0]  rule_action;
  logic [CLASSIFIER_RULES-1:0]       match;
  logic [CLASSIFIER_RULES-1:0]       first;

  // Rule registers, one gated bank per field
  for (genvar i = 0; i < CLASSIFIER_RULES; i++) begin : g_rule
    logic value_clk;
    logic mask_clk;
    logic action_clk;
    logic selected;
    logic value_enable;
    logic mask_enable;
    logic action_enable;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] rule_code;

    assign selected = rule_write && (rule_index == RULE_INDEX_WIDTH'(i));
    assign value_enable = reset | (selected & (rule_field == RULE_FIELD_VALUE));
    assign mask_enable = reset | (selected & (rule_field == RULE_FIELD_MASK));
    assign action_enable = reset | (selected & (rule_field == RULE_FIELD_ACTION));

    sav_clock_gate u_value_gate (
      .clk        (clk),
      .enable     (value_enable),
      .test_enable(scan_en),
      .gated_clk  (value_clk)
    );

    sav_clock_gate u_mask_gate (
      .clk        (clk),
      .enable     (mask_enable),
      .test_enable(scan_en),
      .gated_clk  (mask_clk)
    );

    sav_clock_gate u_action_gate (
      .clk        (clk),
      .enable     (action_enable),
      .test_enable(scan_en),
      .gated_clk  (action_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= reset ? 32'd0 : rule_wdata;
    end

    always_ff @(posedge mask_clk) begin
      mask <= reset ? 32'd0 : rule_wdata;
    end

    always_ff @(posedge action_clk) begin
      rule_code <= reset ? 2'd0 : rule_wdata[1:0];
    end

    assign rule_value[i] = value;
    assign rule_mask[i] = mask;
    assign rule_action[i] = rule_code;

    // Match with a ternary compare
    assign match[i] = ~|((key ^ rule_value[i]) & rule_mask[i]);

    // Keep the lowest match only
    localparam logic [CLASSIFIER_RULES-1:0] BELOW = (CLASSIFIER_RULES'(1) << i) - CLASSIFIER_RULES'(1);
    assign first[i] = match[i] & ~|(match & BELOW);
  end

  // Select the action, check when nothing matches
  always_comb begin
    logic [1:0] selected_action;
    selected_action = 2'd0;
    for (int i = 0; i < CLASSIFIER_RULES; i++) begin
      selected_action = selected_action | (rule_action[i] & {2{first[i]}});
    end
    action = action_t'(selected_action);
  end

  // Read a rule field
  always_comb begin
    rule_rdata = '0;
    for (int i = 0; i < CLASSIFIER_RULES; i++) begin
      if (rule_index == RULE_INDEX_WIDTH'(i)) begin
        case (rule_field)
          RULE_FIELD_VALUE: rule_rdata = rule_value[i];
          RULE_FIELD_MASK: rule_rdata = rule_mask[i];
          RULE_FIELD_ACTION: rule_rdata = {30'd0, rule_action[i]};
          default: rule_rdata = '0;
        endcase
      end
    end
  end

endmodule
