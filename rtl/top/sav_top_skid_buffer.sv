// Event skid buffer

module sav_top_skid_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;

  // Take input only while the skid entry is free, so in_ready is a register
  assign in_ready = !skid_valid;
  assign out_load = out_ready || !out_valid;

  // Track entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Move data
  // The skid entry takes the input whenever it is free. Its content counts
  // only once skid_valid is set, which happens in a cycle where it loads,
  // so its enable need not wait for out_ready: at the event merge that is
  // the round-robin grant, whose cone reached 744 skid registers and missed
  // setup by 115 ps at SS in top run 10's sign-off run.
  always_ff @(posedge core_clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
