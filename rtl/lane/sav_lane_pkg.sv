// Lane package

package sav_lane_pkg;

  // Rule count, 8 to 32, set here and never at an instance
  parameter int CLASSIFIER_RULES = 28;

  localparam int RULE_INDEX_WIDTH = $clog2(CLASSIFIER_RULES);

  // Rule actions
  typedef enum logic [1:0] {
    ACTION_CHECK = 2'd0,
    ACTION_LEARN = 2'd1,
    ACTION_PASS  = 2'd2,
    ACTION_DROP  = 2'd3
  } action_t;

  // Verdict reasons
  typedef enum logic [2:0] {
    REASON_PREFIX_MATCH   = 3'd0,
    REASON_BINDING_MATCH  = 3'd1,
    REASON_RULE_PASS      = 3'd2,
    REASON_RULE_DROP      = 3'd3,
    REASON_NO_SESSION     = 3'd4,
    REASON_OUTSIDE_PREFIX = 3'd5,
    REASON_NO_BINDING     = 3'd6,
    REASON_SPARE          = 3'd7
  } reason_t;

  // Event kinds
  typedef enum logic [2:0] {
    EVENT_LEARNED       = 3'd0,
    EVENT_REFRESHED     = 3'd1,
    EVENT_TABLE_FULL    = 3'd2,
    EVENT_LEARN_DROPPED = 3'd3,
    EVENT_EXPIRED       = 3'd4,
    EVENT_AGING_SKIPPED = 3'd5
  } event_kind_t;

  // Address classes
  typedef enum logic [1:0] {
    CLASS_UNSPECIFIED = 2'd0,
    CLASS_LINK_LOCAL  = 2'd1,
    CLASS_WAN_LINK    = 2'd2,
    CLASS_OTHER       = 2'd3
  } address_class_t;

  // BIND_CMD results
  typedef enum logic [2:0] {
    RESULT_NONE          = 3'd0,
    RESULT_INSERTED      = 3'd1,
    RESULT_PRESENT       = 3'd2,
    RESULT_REFUSED       = 3'd3,
    RESULT_REMOVED       = 3'd4,
    RESULT_NOT_FOUND     = 3'd5,
    RESULT_NOT_APPLIED   = 3'd6
  } command_result_t;

  // Operations in the SRAM read cycle
  typedef enum logic [2:0] {
    OP_NONE         = 3'd0,
    OP_LOOKUP       = 3'd1,
    OP_AGE          = 3'd2,
    OP_INSERT       = 3'd3,
    OP_REMOVE       = 3'd4,
    OP_READ_BINDING = 3'd5,
    OP_READ_PREFIX  = 3'd6,
    OP_WRITE_PREFIX = 3'd7
  } operation_t;

  // Descriptor fields
  localparam int DESC_WIDTH = 320;

  // ICMPv6 neighbor advertisement
  localparam logic [7:0] ICMP_TYPE_NA = 8'd136;

  // Link-local prefix, address bits 127:64
  localparam logic [63:0] LINK_LOCAL_PREFIX = 64'hfe80_0000_0000_0000;

  localparam int PREFIX_BITS = 56;

  // Descriptor, packed from the top bit down
  typedef struct packed {
    logic [127:0] target;
    logic [127:0] source;
    logic [31:0] key;
    logic [11:0] subscriber;
    logic [19:0] handle;
  } descriptor_fields_t;

  typedef struct packed {
    logic [2:0] reason;
    logic pass;
    logic [19:0] handle;
  } verdict_t;

  typedef struct packed {
    logic learn;
    logic valid;
    logic [5:0] length;
    logic [PREFIX_BITS-1:0] prefix;
  } prefix_word_t;

  typedef struct packed {
    logic [4:0] age;
    logic valid;
    logic kind;
    logic [8:0] subscriber;
  } way_field_t;

  // Metadata word, way w at bits 16w+15:16w
  typedef way_field_t [3:0] metadata_word_t;

  // Queued event, without the lane field and with the loss bit on top
  typedef struct packed {
    logic loss;
    logic [2:0] kind;
    logic [2:0] reason;
    logic [11:0] subscriber;
    logic [7:0] bucket;
    logic [1:0] way;
    logic [63:0] interface_id;
  } event_t;

  localparam int EVENT_WIDTH = $bits(event_t);

  // Register addresses
  localparam logic [11:0] ADDR_WAN_PREFIX_LO = 12'h002;
  localparam logic [11:0] ADDR_WAN_PREFIX_HI = 12'h003;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h004;
  localparam logic [11:0] ADDR_BIND_IID_LO = 12'h010;
  localparam logic [11:0] ADDR_BIND_IID_HI = 12'h011;
  localparam logic [11:0] ADDR_BIND_KEY = 12'h012;
  localparam logic [11:0] ADDR_BIND_CMD = 12'h013;
  localparam logic [11:0] ADDR_PREFIX_STAGE = 12'h018;

  // Counter indices, at 0x040 + index
  localparam int COUNTERS = 16;
  localparam int COUNT_REASON_0 = 0;
  localparam int COUNT_REFUSED = 7;
  localparam int COUNT_LOOKUPS = 8;
  localparam int COUNT_LEARNED = 9;
  localparam int COUNT_REFRESHED = 10;
  localparam int COUNT_TABLE_FULL = 11;
  localparam int COUNT_LEARN_DROPPED = 12;
  localparam int COUNT_EXPIRED = 13;
  localparam int COUNT_AGING_SKIPPED = 14;
  localparam int COUNT_EVENTS_LOST = 15;

  // Rule fields, at 0x100 + 4i + field
  localparam logic [1:0] RULE_FIELD_VALUE = 2'd0;
  localparam logic [1:0] RULE_FIELD_MASK = 2'd1;
  localparam logic [1:0] RULE_FIELD_ACTION = 2'd2;

  // CRC-8, x^8 + x^2 + x + 1, fed from bit 63 down
  function automatic logic [7:0] crc8_serial(input logic [63:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Find the data bits that feed each CRC bit
  function automatic logic [7:0][63:0] crc8_taps();
    logic [7:0][63:0] taps;
    logic [7:0] column;
    for (int i = 0; i < 64; i++) begin
      column = crc8_serial(64'd1 << i);
      for (int j = 0; j < 8; j++) begin
        taps[j][i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][63:0] CRC8_TAPS = crc8_taps();

  // Hash with one parity tree per bit. The serial form above synthesizes
  // as a chain about 20 XOR gates deep, so it is kept for the taps only.
  function automatic logic [7:0] crc8(input logic [63:0] data);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(data & CRC8_TAPS[j]);
    end
    return crc;
  endfunction

endpackage
