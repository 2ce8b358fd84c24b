// Two-flop synchronizer

module sav_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Keep both stages free of logic and reset, so that each bit resolves on its own
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
