// Lane relay station

module sav_top_lane_station (
  input  logic         core_clk,
  input  logic         core_rst_spine_n,
  output logic         lane_rst_n,

  input  logic         desc_in_valid,
  input  logic [319:0] desc_in_data,
  output logic         desc_out_valid,
  output logic [319:0] desc_out_data,

  input  logic         lane_vrd_valid,
  input  logic [23:0]  lane_vrd_data,
  output logic         vrd_out_valid,
  output logic [23:0]  vrd_out_data,

  input  logic         rbus_in_valid,
  input  logic         rbus_in_wr,
  input  logic [11:0]  rbus_in_addr,
  input  logic [31:0]  rbus_in_wdata,
  output logic         rbus_out_valid,
  output logic         rbus_out_wr,
  output logic [11:0]  rbus_out_addr,
  output logic [31:0]  rbus_out_wdata,

  input  logic         lane_rbus_ack,
  input  logic [31:0]  lane_rbus_rdata,
  output logic         rbus_return_ack,
  output logic [31:0]  rbus_return_rdata,

  input  logic         age_in_valid,
  input  logic [7:0]   age_in_bucket,
  output logic         age_out_valid,
  output logic [7:0]   age_out_bucket,

  input  logic         lane_age_done,
  output logic         age_done_return
);

  // Last stage of the reset tree
  // The station's registers are kept, so that synthesis does not merge the
  // eight stations' equal copies: the floorplan places each station beside
  // its own lane.
  (* keep *) always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_spine_n;
  end

  // Relay valid bits
  (* keep *) always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      desc_out_valid <= 1'b0;
      vrd_out_valid <= 1'b0;
      rbus_out_valid <= 1'b0;
      rbus_return_ack <= 1'b0;
      age_out_valid <= 1'b0;
      age_done_return <= 1'b0;
    end else begin
      desc_out_valid <= desc_in_valid;
      vrd_out_valid <= lane_vrd_valid;
      rbus_out_valid <= rbus_in_valid;
      rbus_return_ack <= lane_rbus_ack;
      age_out_valid <= age_in_valid;
      age_done_return <= lane_age_done;
    end
  end

  // Relay data
  (* keep *) always_ff @(posedge core_clk) begin
    desc_out_data <= desc_in_data;
    vrd_out_data <= lane_vrd_data;
    rbus_out_wr <= rbus_in_wr;
    rbus_out_addr <= rbus_in_addr;
    rbus_out_wdata <= rbus_in_wdata;
    rbus_return_rdata <= lane_rbus_rdata;
    age_out_bucket <= age_in_bucket;
  end

endmodule
