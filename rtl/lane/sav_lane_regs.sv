// Lane registers

module sav_lane_regs
  import sav_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        clear_active,

  input  logic                        rbus_valid,
  input  logic                        rbus_wr,
  input  logic [11:0]                 rbus_addr,
  input  logic [31:0]                 rbus_wdata,
  output logic                        rbus_ack,
  output logic [31:0]                 rbus_rdata,

  output logic [63:0]                 wan_prefix,
  output logic [4:0]                  age_limit,

  output logic                        rule_write,
  output logic [RULE_INDEX_WIDTH-1:0] rule_index,
  output logic [1:0]                  rule_field,
  output logic [31:0]                 rule_wdata,
  input  logic [31:0]                 rule_rdata,

  output logic                        counter_clear,
  output logic [3:0]                  counter_index,
  input  logic [31:0]                 counter_rdata,

  output logic                        macro_request,
  input  logic                        macro_grant,
  output operation_t                  macro_operation,
  output logic [7:0]                  macro_bucket,
  output logic [8:0]                  macro_subscriber,
  output logic                        macro_high,
  output logic                        macro_read_meta,
  output logic [1:0]                  macro_read_way,
  output logic [63:0]                 macro_prefix_word,
  output logic [63:0]                 bind_iid,
  output logic [8:0]                  bind_subscriber,
  output logic                        bind_kind,
  input  logic                        macro_done,
  input  logic [31:0]                 macro_rdata,
  input  command_result_t             command_result
);

  logic            request_valid;
  logic            request_wr;
  logic [11:0]     request_addr;
  logic [31:0]     request_wdata;
  logic            request_issued;

  logic [31:0]     prefix_stage;
  logic [7:0]      bind_bucket;
  command_result_t bind_result;

  logic            serve;
  logic            is_bind_iid;
  logic            is_prefix;
  logic            is_bind_meta;
  logic            is_rule;
  logic            is_counter;
  logic            is_command;
  logic            is_macro;
  logic            complete;
  logic            plain_write;
  logic [31:0]     plain_rdata;

  // Hold one request until it is served
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_issued <= 1'b0;
    end else begin
      if (rbus_valid) begin
        request_valid <= 1'b1;
      end else if (complete) begin
        request_valid <= 1'b0;
      end
      if (macro_grant) begin
        request_issued <= 1'b1;
      end else if (complete) begin
        request_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rbus_valid) begin
      request_wr <= rbus_wr;
      request_addr <= rbus_addr;
      request_wdata <= rbus_wdata;
    end
  end

  // Decode the unit address
  assign is_bind_iid = request_addr[11];
  assign is_prefix = request_addr[11:10] == 2'b01;
  assign is_bind_meta = request_addr[11:9] == 3'b001;
  assign is_rule = (request_addr[11:8] == 4'h1) && (request_addr[7:2] < 6'(CLASSIFIER_RULES));
  assign is_counter = request_addr[11:4] == 8'h04;
  assign is_command = request_wr && (request_addr == ADDR_BIND_CMD)
                   && ((request_wdata == 32'd1) || (request_wdata == 32'd2));

  always_comb begin
    is_macro = 1'b0;
    macro_operation = OP_NONE;
    if (is_command) begin
      is_macro = 1'b1;
      if (request_wdata[1]) begin
        macro_operation = OP_REMOVE;
      end else begin
        macro_operation = OP_INSERT;
      end
    end
    if (!request_wr && (is_bind_iid || is_bind_meta)) begin
      is_macro = 1'b1;
      macro_operation = OP_READ_BINDING;
    end
    if (is_prefix && !request_wr) begin
      is_macro = 1'b1;
      macro_operation = OP_READ_PREFIX;
    end
    if (is_prefix && request_wr && request_addr[0]) begin
      is_macro = 1'b1;
      macro_operation = OP_WRITE_PREFIX;
    end
  end

  // Serve nothing while the macros are cleared
  assign serve = request_valid & ~clear_active;
  assign plain_write = serve & ~is_macro & request_wr;
  assign complete = serve & (is_macro ? macro_done : 1'b1);

  assign macro_request = serve & is_macro & ~request_issued;
  assign macro_bucket = is_command ? bind_bucket : (is_bind_meta ? request_addr[8:1] : request_addr[10:3]);
  assign macro_subscriber = request_addr[9:1];
  assign macro_high = request_addr[0];
  assign macro_read_meta = is_bind_meta;
  assign macro_read_way = request_addr[2:1];
  assign macro_prefix_word = {request_wdata, prefix_stage};

  // Rule and counter ports
  assign rule_write = plain_write & is_rule;
  assign rule_index = request_addr[RULE_INDEX_WIDTH+1:2];
  assign rule_field = request_addr[1:0];
  assign rule_wdata = request_wdata;
  assign counter_clear = plain_write & is_counter;
  assign counter_index = request_addr[3:0];

  // Plain registers
  always_ff @(posedge clk) begin
    if (reset) begin
      wan_prefix <= '0;
      age_limit <= '0;
      bind_iid <= '0;
      bind_subscriber <= '0;
      bind_kind <= 1'b0;
      prefix_stage <= '0;
    end else if (plain_write) begin
      case (request_addr)
        ADDR_WAN_PREFIX_LO: wan_prefix[31:0] <= request_wdata;
        ADDR_WAN_PREFIX_HI: wan_prefix[63:32] <= request_wdata;
        ADDR_AGE_LIMIT: age_limit <= request_wdata[4:0];
        ADDR_BIND_IID_LO: bind_iid[31:0] <= request_wdata;
        ADDR_BIND_IID_HI: bind_iid[63:32] <= request_wdata;
        ADDR_BIND_KEY: begin
          bind_subscriber <= request_wdata[8:0];
          bind_kind <= request_wdata[12];
        end
        ADDR_PREFIX_STAGE: prefix_stage <= request_wdata;
        default: begin
          if (is_prefix && !request_addr[0]) begin
            prefix_stage <= request_wdata;
          end
        end
      endcase
    end
  end

  // Hash the staged interface ID ahead of the command
  always_ff @(posedge clk) begin
    bind_bucket <= crc8(bind_iid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bind_result <= RESULT_NONE;
    end else if (complete && is_command) begin
      bind_result <= command_result;
    end
  end

  // Read plain registers
  always_comb begin
    plain_rdata = '0;
    case (request_addr)
      ADDR_WAN_PREFIX_LO: plain_rdata = wan_prefix[31:0];
      ADDR_WAN_PREFIX_HI: plain_rdata = wan_prefix[63:32];
      ADDR_AGE_LIMIT: plain_rdata = {27'd0, age_limit};
      ADDR_BIND_IID_LO: plain_rdata = bind_iid[31:0];
      ADDR_BIND_IID_HI: plain_rdata = bind_iid[63:32];
      ADDR_BIND_KEY: plain_rdata = {19'd0, bind_kind, 3'd0, bind_subscriber};
      ADDR_BIND_CMD: plain_rdata = {29'd0, bind_result};
      ADDR_PREFIX_STAGE: plain_rdata = prefix_stage;
      default: begin
        if (is_rule) begin
          plain_rdata = rule_rdata;
        end
        if (is_counter) begin
          plain_rdata = counter_rdata;
        end
      end
    endcase
  end

  // Acknowledge with registered data, zero for writes
  always_ff @(posedge clk) begin
    if (reset) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= complete;
      if (complete && !request_wr) begin
        rbus_rdata <= is_macro ? macro_rdata : plain_rdata;
      end else begin
        rbus_rdata <= '0;
      end
    end
  end

endmodule
