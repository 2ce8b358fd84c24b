// Binding compare and update

module sav_lane_binding
  import sav_lane_pkg::*;
(
  input  logic                  learn,
  input  logic                  insert,
  input  logic                  remove,
  input  logic                  age,

  input  metadata_word_t        macro_meta,
  input  logic [3:0][63:0]      macro_iid,
  input  logic                  bypass_hit,
  input  metadata_word_t        bypass_meta,
  input  logic [3:0][63:0]      bypass_iid,
  input  logic [3:0]            bypass_changed,
  input  logic                  entry_available,

  input  logic [63:0]           key_iid,
  input  logic [8:0]            key_subscriber,
  input  logic                  key_kind,
  input  way_field_t            key_field,
  input  logic [4:0]            age_limit,

  output metadata_word_t        meta,
  output logic [3:0][63:0]      iid,
  output logic [3:0]            way_iid_match,
  output logic [3:0]            way_sub_match,
  output logic [3:0]            way_hit,
  output logic [3:0]            way_expire,
  output logic                  any_hit,
  output logic                  any_free,
  output logic                  update_wanted,
  output logic                  update_enable,
  output logic                  age_expire,
  output metadata_word_t        update_meta,
  output logic [3:0]            update_insert
);

  logic [3:0] way_valid;
  logic [3:0] way_free;
  logic [3:0] way_kind_match;
  logic [3:0] way_match;
  logic [3:0] way_below_limit;
  logic [3:0] way_at_limit;
  logic [3:0] refresh;
  logic [3:0] invalidate;
  logic       age_update;
  logic       any_valid;
  logic       aging_enabled;
  logic [4:0] age_threshold;

  // Take the pending entry in place of the macro words
  assign meta = bypass_hit ? bypass_meta : macro_meta;

  for (genvar w = 0; w < 4; w++) begin : g_iid
    assign iid[w] = bypass_changed[w] ? bypass_iid[w] : macro_iid[w];
  end

  // Compare every way
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_valid[w] = meta[w].valid;
    assign way_iid_match[w] = iid[w] == key_iid;
    assign way_sub_match[w] = meta[w].subscriber == key_subscriber;
    assign way_kind_match[w] = meta[w].kind == key_kind;
    assign way_match[w] = way_iid_match[w] & way_sub_match[w] & way_kind_match[w] & way_valid[w];
  end

  // Pick the lowest hit and the lowest free way
  assign way_hit[0] = way_match[0];
  assign way_hit[1] = way_match[1] & ~way_match[0];
  assign way_hit[2] = way_match[2] & ~|way_match[1:0];
  assign way_hit[3] = way_match[3] & ~|way_match[2:0];
  assign any_hit = |way_match;

  assign way_free[0] = ~way_valid[0];
  assign way_free[1] = ~way_valid[1] & way_valid[0];
  assign way_free[2] = ~way_valid[2] & &way_valid[1:0];
  assign way_free[3] = ~way_valid[3] & &way_valid[2:0];
  assign any_free = ~&way_valid;
  assign any_valid = |way_valid;

  // Age every valid way, then expire the lowest one that reaches the limit
  assign aging_enabled = |age_limit;
  assign age_threshold = age_limit - 5'd1;

  for (genvar w = 0; w < 4; w++) begin : g_age
    assign way_below_limit[w] = meta[w].age < age_limit;
    assign way_at_limit[w] = way_valid[w] & (meta[w].age >= age_threshold);
  end

  assign way_expire[0] = way_at_limit[0];
  assign way_expire[1] = way_at_limit[1] & ~way_at_limit[0];
  assign way_expire[2] = way_at_limit[2] & ~|way_at_limit[1:0];
  assign way_expire[3] = way_at_limit[3] & ~|way_at_limit[2:0];

  // Decide whether the bucket changes
  always_comb begin
    update_wanted = 1'b0;
    if (learn || insert) begin
      update_wanted = any_hit | any_free;
    end
    if (remove) begin
      update_wanted = any_hit;
    end
    if (age) begin
      update_wanted = aging_enabled & any_valid;
    end
  end

  assign update_enable = update_wanted & entry_available;

  // Gate each change with its own terms rather than with the enable, so that
  // the late way compare meets them in the last gate. A hit or free way
  // implies the update is wanted, so the result is the same.
  assign age_update = age & aging_enabled & any_valid & entry_available;
  assign age_expire = age_update & |way_expire;
  assign refresh = way_hit & {4{(learn | insert) & entry_available}};
  assign update_insert = way_free & {4{(learn | insert) & entry_available & ~any_hit}};
  assign invalidate = (way_hit & {4{remove & entry_available}})
                    | (way_expire & {4{age_update}});

  // Form the new metadata word
  for (genvar w = 0; w < 4; w++) begin : g_update
    way_field_t field;

    always_comb begin
      field = meta[w];
      if (age_update && way_valid[w] && way_below_limit[w]) begin
        field.age = meta[w].age + 5'd1;
      end
      if (refresh[w]) begin
        field.age = 5'd0;
      end
      if (invalidate[w]) begin
        field.valid = 1'b0;
      end
      if (update_insert[w]) begin
        field = key_field;
      end
    end

    assign update_meta[w] = field;
  end

endmodule
