// Register port, core side

module sav_top_reg_core (
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic            reg_req,
  input  logic            reg_wr,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            core_ack,
  output logic [31:0]     core_rdata,

  input  logic [7:0]      lane_ready,

  output logic            interval_write,
  output logic [31:0]     command_wdata,
  input  logic [31:0]     age_interval,
  input  logic [7:0]      age_next,

  output logic [7:0]      rbus_issue_valid,
  output logic            command_wr,
  output logic [11:0]     command_offset,
  input  logic [7:0]      rbus_return_ack,
  input  logic [7:0][31:0] rbus_return_rdata
);

  typedef enum logic [2:0] {
    CLEARING,
    IDLE,
    DECODE,
    LANE_WAIT,
    HOLD
  } state_t;

  state_t      state;
  logic        request_sync;
  logic [3:0]  command_unit;
  logic        request_dropped;
  logic        stale;
  logic [7:0]  lane_cleared;
  logic [7:0]  target_lane;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic [31:0] top_rdata;
  logic        request_live;
  logic        reset_seen_n;
  logic        reset_seen_q_n;
  logic        reset_start;

  // Synchronize the request from the pin
  sav_sync u_request_sync (
    .clk(core_clk),
    .d  (reg_req),
    .q  (request_sync)
  );

  // Take the reset's assertion into core_clk, so that the decision below is
  // made on a settled value two or three edges after the fall
  sav_sync u_reset_seen_sync (
    .clk(core_clk),
    .d  (rst_n),
    .q  (reset_seen_n)
  );

  always_ff @(posedge core_clk) begin
    reset_seen_q_n <= reset_seen_n;
  end

  assign reset_start = reset_seen_q_n && !reset_seen_n;

  // Mark the request that is in progress as the reset falls. It is acknowledged
  // after the clear with zero data and no effect. A request that rises later in
  // the reset is not marked, and is served after the clear.
  always_ff @(posedge core_clk) begin
    if (reset_start) begin
      stale <= request_sync;
    end else if (!request_sync) begin
      stale <= 1'b0;
    end
  end

  // Note each lane once it has raised desc_ready after its clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_cleared <= '0;
    end else begin
      lane_cleared <= lane_cleared | lane_ready;
    end
  end

  // Read the top registers
  always_comb begin
    top_rdata = '0;
    if (command_offset == 12'h000) begin
      top_rdata = age_interval;
    end else if (command_offset == 12'h001) begin
      top_rdata[7:0] = age_next;
    end
  end

  // Collect the selected lane's completion
  always_ff @(posedge core_clk) begin
    response_valid <= |(rbus_return_ack & target_lane);
    response_rdata <= '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (target_lane[lane]) begin
        response_rdata <= rbus_return_rdata[lane];
      end
    end
  end

  // A request that fell during the access was cut by a reg_clk reset and is completed without an acknowledge
  assign request_live = request_sync && !request_dropped;

  // Sequence one access at a time
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= CLEARING;
      core_ack <= 1'b0;
      interval_write <= 1'b0;
      rbus_issue_valid <= '0;
      request_dropped <= 1'b0;
    end else begin
      interval_write <= 1'b0;
      rbus_issue_valid <= '0;

      if (!request_sync) begin
        request_dropped <= 1'b1;
      end

      case (state)
        CLEARING: begin
          if (&lane_cleared) begin
            if (request_sync && stale) begin
              core_rdata <= '0;
              core_ack <= 1'b1;
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        IDLE: begin
          if (request_sync) begin
            command_wr <= reg_wr;
            command_unit <= reg_addr[15:12];
            command_offset <= reg_addr[11:0];
            command_wdata <= reg_wdata;
            request_dropped <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (command_unit >= 4'd1 && command_unit <= 4'd8) begin
            rbus_issue_valid <= 8'd1 << (command_unit - 4'd1);
            target_lane <= 8'd1 << (command_unit - 4'd1);
            state <= LANE_WAIT;
          end else begin
            if (command_unit == 4'd0 && command_wr && command_offset == 12'h000) begin
              interval_write <= 1'b1;
            end
            core_rdata <= (command_unit == 4'd0 && !command_wr) ? top_rdata : '0;
            core_ack <= request_live;
            if (request_live) begin
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        LANE_WAIT: begin
          if (response_valid) begin
            core_rdata <= command_wr ? '0 : response_rdata;
            core_ack <= request_live;
            if (request_live) begin
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        HOLD: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
