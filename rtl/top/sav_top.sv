// Penang-SAV top level

module sav_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic [7:0]    desc_valid,
  input  logic [2559:0] desc_data,
  output logic [7:0]    desc_ready,

  output logic [7:0]    vrd_valid,
  output logic [191:0]  vrd_data,

  output logic          evt_valid,
  output logic [95:0]   evt_data,
  input  logic          evt_ready,

  input  logic          reg_req,
  input  logic          reg_wr,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  logic              core_rst_sync_n;
  logic              west_rst_sync_n;
  logic              east_rst_sync_n;
  logic              core_rst_root_n;
  logic              core_rst_spine_n;
  logic              reg_rst_sync_n;
  logic              core_alive_reg;
  logic [7:0]        lane_rst_n;

  logic [7:0]        desc_ready_return;
  logic [7:0]        core_lane_ready;
  logic [7:0]        desc_capture_valid;
  logic [7:0][319:0] desc_capture_data;

  logic [7:0]        lane_desc_valid;
  logic [7:0][319:0] lane_desc_data;
  logic [7:0]        lane_desc_ready;
  logic [7:0]        lane_vrd_valid;
  logic [7:0][23:0]  lane_vrd_data;
  logic [7:0]        relay_vrd_valid;
  logic [7:0]        vrd_valid_return;
  logic [7:0][23:0]  relay_vrd_data;

  logic              core_ack;
  logic [31:0]       core_rdata;
  logic              interval_write;
  logic [31:0]       command_wdata;
  logic              command_wr;
  logic [11:0]       command_offset;
  logic [7:0]        rbus_issue_valid;
  logic [7:0]        lane_rbus_valid;
  logic [7:0]        lane_rbus_wr;
  logic [7:0][11:0]  lane_rbus_addr;
  logic [7:0][31:0]  lane_rbus_wdata;
  logic [7:0]        lane_rbus_ack;
  logic [7:0][31:0]  lane_rbus_rdata;
  logic [7:0]        rbus_return_ack;
  logic [7:0][31:0]  rbus_return_rdata;

  logic [31:0]       age_interval;
  logic [7:0]        age_next;
  logic              age_issue_valid;
  logic [7:0]        age_issue_bucket;
  logic [7:0]        lane_age_valid;
  logic [7:0][7:0]   lane_age_bucket;
  logic [7:0]        lane_age_done;
  logic [7:0]        age_done_return;

  logic [7:0]        lane_evt_valid;
  logic [7:0][92:0]  lane_evt_data;
  logic [7:0]        lane_evt_ready;
  logic              merge_evt_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]   lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset synchronizers
  sav_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  // Release the pin gates through synchronizers of their own at the west and east edges
  // The single synchronizer in the south strip could not reach every desc_ready pin within a cycle.
  sav_reset_sync u_west_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(west_rst_sync_n)
  );

  sav_reset_sync u_east_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(east_rst_sync_n)
  );

  // Take the core reset's level into reg_clk, so that the register port decides
  // on a settled value whether an acknowledge from before the reset may still be
  // captured
  sav_sync u_core_alive_sync (
    .clk(reg_clk),
    .d  (core_rst_n),
    .q  (core_alive_reg)
  );

  sav_reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .rst_out_n(reg_rst_sync_n)
  );

  // Core reset tree, first two stages
  always_ff @(posedge core_clk) begin
    core_rst_root_n <= core_rst_sync_n;
    core_rst_spine_n <= core_rst_root_n;
  end

  // Capture descriptors at the west edge
  always_ff @(posedge core_clk) begin
    desc_capture_valid <= desc_valid & desc_ready;
    desc_capture_data <= desc_data;
  end

  // Return the lanes' ready to the west edge
  // Kept, so that synthesis does not merge it with the register core's copy
  // below, which holds the same value.
  (* keep *) always_ff @(posedge core_clk) begin
    desc_ready_return <= lane_desc_ready;
  end

  // Gate desc_ready with the synchronizer so it falls with the reset pin
  assign desc_ready = desc_ready_return & {8{west_rst_sync_n}};

  // Copy the lanes' ready for the register core in the south strip
  // The copy is kept apart from the port registers at the west edge, whose
  // output wire otherwise ran to the register core and back to the pin gate.
  (* keep *) always_ff @(posedge core_clk) begin
    core_lane_ready <= lane_desc_ready;
  end

  // Register verdicts at the east edge
  always_ff @(posedge core_clk) begin
    vrd_valid_return <= relay_vrd_valid;
    vrd_data <= relay_vrd_data;
  end

  // Gate vrd_valid with the synchronizer so it falls with the reset pin
  // Gating after the register keeps the reset's asynchronous assertion out of
  // the register, which drives the pin.
  assign vrd_valid = vrd_valid_return & {8{east_rst_sync_n}};

  // Register port
  sav_top_reg_host u_reg_host (
    .reg_clk   (reg_clk),
    .rst_n     (reg_rst_sync_n),
    .core_alive(core_alive_reg),
    .reg_req   (reg_req),
    .core_ack  (core_ack),
    .core_rdata(core_rdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  sav_top_reg_core u_reg_core (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .lane_ready       (core_lane_ready),
    .interval_write   (interval_write),
    .command_wdata    (command_wdata),
    .age_interval     (age_interval),
    .age_next         (age_next),
    .rbus_issue_valid (rbus_issue_valid),
    .command_wr       (command_wr),
    .command_offset   (command_offset),
    .rbus_return_ack  (rbus_return_ack),
    .rbus_return_rdata(rbus_return_rdata)
  );

  // Aging sweeper
  sav_top_age_sweeper u_age_sweeper (
    .core_clk        (core_clk),
    .rst_n           (core_rst_spine_n),
    .interval_write  (interval_write),
    .interval_wdata  (command_wdata),
    .age_interval    (age_interval),
    .age_next        (age_next),
    .age_issue_valid (age_issue_valid),
    .age_issue_bucket(age_issue_bucket),
    .age_done_return (age_done_return)
  );

  // Event merge
  sav_top_event_merge u_event_merge (
    .core_clk      (core_clk),
    .rst_n         (core_rst_spine_n),
    .lane_evt_valid(lane_evt_valid),
    .lane_evt_data (lane_evt_data),
    .lane_evt_ready(lane_evt_ready),
    .evt_valid     (merge_evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready)
  );

  assign evt_valid = merge_evt_valid && core_rst_sync_n;

  // Stations and lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    sav_top_lane_station u_station (
      .core_clk         (core_clk),
      .core_rst_spine_n (core_rst_spine_n),
      .lane_rst_n       (lane_rst_n[lane]),
      .desc_in_valid    (desc_capture_valid[lane]),
      .desc_in_data     (desc_capture_data[lane]),
      .desc_out_valid   (lane_desc_valid[lane]),
      .desc_out_data    (lane_desc_data[lane]),
      .lane_vrd_valid   (lane_vrd_valid[lane]),
      .lane_vrd_data    (lane_vrd_data[lane]),
      .vrd_out_valid    (relay_vrd_valid[lane]),
      .vrd_out_data     (relay_vrd_data[lane]),
      .rbus_in_valid    (rbus_issue_valid[lane]),
      .rbus_in_wr       (command_wr),
      .rbus_in_addr     (command_offset),
      .rbus_in_wdata    (command_wdata),
      .rbus_out_valid   (lane_rbus_valid[lane]),
      .rbus_out_wr      (lane_rbus_wr[lane]),
      .rbus_out_addr    (lane_rbus_addr[lane]),
      .rbus_out_wdata   (lane_rbus_wdata[lane]),
      .lane_rbus_ack    (lane_rbus_ack[lane]),
      .lane_rbus_rdata  (lane_rbus_rdata[lane]),
      .rbus_return_ack  (rbus_return_ack[lane]),
      .rbus_return_rdata(rbus_return_rdata[lane]),
      .age_in_valid     (age_issue_valid),
      .age_in_bucket    (age_issue_bucket),
      .age_out_valid    (lane_age_valid[lane]),
      .age_out_bucket   (lane_age_bucket[lane]),
      .lane_age_done    (lane_age_done[lane]),
      .age_done_return  (age_done_return[lane])
    );

    sav_lane u_lane (
      .core_clk  (core_clk),
      .core_rst_n(lane_rst_n[lane]),
      .scan_en   (scan_en),
      .scan_in   (4'b0000),
      .scan_out  (lane_scan_out[lane]),
      .desc_valid(lane_desc_valid[lane]),
      .desc_data (lane_desc_data[lane]),
      .desc_ready(lane_desc_ready[lane]),
      .vrd_valid (lane_vrd_valid[lane]),
      .vrd_data  (lane_vrd_data[lane]),
      .rbus_valid(lane_rbus_valid[lane]),
      .rbus_wr   (lane_rbus_wr[lane]),
      .rbus_addr (lane_rbus_addr[lane]),
      .rbus_wdata(lane_rbus_wdata[lane]),
      .rbus_ack  (lane_rbus_ack[lane]),
      .rbus_rdata(lane_rbus_rdata[lane]),
      .age_valid (lane_age_valid[lane]),
      .age_bucket(lane_age_bucket[lane]),
      .age_done  (lane_age_done[lane]),
      .evt_valid (lane_evt_valid[lane]),
      .evt_data  (lane_evt_data[lane]),
      .evt_ready (lane_evt_ready[lane])
    );
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Check that a relayed descriptor never meets a low lane ready outside reset
`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_rst_n[lane] && lane_desc_valid[lane]) begin
        assert (lane_desc_ready[lane])
        else $error("sav_top: lane %0d got a descriptor while desc_ready was low", lane);
      end
    end
  end
`endif

endmodule
