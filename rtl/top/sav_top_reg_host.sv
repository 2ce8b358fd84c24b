// Register port, reg_clk side

module sav_top_reg_host (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        reg_req,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic ack_sync;
  logic ack_held;

  // Synchronize the core acknowledge
  sav_sync u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  // Capture the held core read data as the acknowledge rises
  // core_alive is the core reset's level through a two-stage synchronizer, so
  // every register here loads on one decision. An acknowledge that arrives
  // after it has fallen, two or three reg_clk edges after core_rst_n, is
  // dropped, and the access completes with zero data after the clear.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
      reg_rdata <= '0;
    end else if (!ack_held && ack_sync && reg_req && core_alive) begin
      ack_held <= 1'b1;
      reg_rdata <= core_rdata;
    end else if (ack_held && !ack_sync && !reg_req) begin
      ack_held <= 1'b0;
    end
  end

  // Drop the acknowledge with the reset pin rather than one edge later
  assign reg_ack = ack_held && rst_n;

endmodule
