// Address classes and learn address

module sav_lane_address
  import sav_lane_pkg::*;
(
  input  logic [127:0]   source,
  input  logic [127:0]   target,
  input  logic [7:0]     icmp_type,
  input  logic [63:0]    wan_prefix,

  output address_class_t source_class,
  output address_class_t lookup_class,
  output logic           source_unspecified,
  output logic           advert_mismatch,
  output logic [63:0]    lookup_iid,
  output logic [7:0]     source_bucket,
  output logic [7:0]     target_bucket,
  output logic [7:0]     lookup_bucket
);

  address_class_t target_class;

  // Classify both addresses
  function automatic address_class_t classify(input logic [127:0] address, input logic [63:0] wan);
    if (address == 128'd0) begin
      return CLASS_UNSPECIFIED;
    end
    if (address[127:64] == LINK_LOCAL_PREFIX) begin
      return CLASS_LINK_LOCAL;
    end
    if (address[127:64] == wan) begin
      return CLASS_WAN_LINK;
    end
    return CLASS_OTHER;
  endfunction

  assign source_class = classify(source, wan_prefix);
  assign target_class = classify(target, wan_prefix);
  assign source_unspecified = source == 128'd0;

  // A neighbor advertisement learns only its own address
  assign advert_mismatch = (icmp_type == ICMP_TYPE_NA) && !source_unspecified && (source != target);

  // Look up the ND target for duplicate address detection, otherwise the source.
  // The target of an advertisement that may learn equals its source.
  always_comb begin
    if (source_unspecified) begin
      lookup_class = target_class;
    end else begin
      lookup_class = source_class;
    end
  end

  assign lookup_iid = source_unspecified ? target[63:0] : source[63:0];

  // Hash both interface IDs, then select, to keep the macro address path short
  assign source_bucket = crc8(source[63:0]);
  assign target_bucket = crc8(target[63:0]);
  assign lookup_bucket = source_unspecified ? target_bucket : source_bucket;

endmodule
