// Penang-SAV top-level testbench
`timescale 1ns/1ps

module sav_tb;
  import sav_ref_model::*;

  localparam int LATENCY = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 48;
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 4;
  localparam int REG_TIMEOUT = 3000;
  localparam int EVENT_WAIT = 64;
  localparam real REG_HALF = 5.0;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_LOOKUP = 1;
  localparam int PROFILE_DAD_FLOOD = 2;
  localparam int PROFILE_NS_FLOOD = 3;

  // Design ports
  logic          core_clk;
  logic          core_rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic [7:0]    desc_valid;
  logic [2559:0] desc_data;
  wire  [7:0]    desc_ready;
  wire  [7:0]    vrd_valid;
  wire  [191:0]  vrd_data;
  wire           evt_valid;
  wire  [95:0]   evt_data;
  logic          evt_ready;
  logic          reg_req;
  logic          reg_wr;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en;
  logic [8:0]    scan_in;
  wire  [8:0]    scan_out;

  sav_top dut (.*);

  typedef struct {
    bit [319:0] data;
    int         gap;
    int         exact;
  } stimulus_t;

  typedef struct {
    int         accepted;
    bit [319:0] data;
    bit         late;
  } flight_t;

  typedef struct {
    bit [95:0] bits;
    int        seen;
  } observed_t;

  typedef struct {
    bit [11:0]  sub;
    bit [127:0] address;
  } binding_t;

  sav_model  model;
  sav_random rng;
  string     test_name;
  int        seed;
  real       period_ns;
  real       core_half;
  int        cycle;
  int        errors;
  bit        armed;

  // Descriptor side
  stimulus_t stimulus [LANES][$];
  stimulus_t current [LANES];
  bit        presenting [LANES];
  bit        pause [LANES];
  bit        auto_traffic [LANES];
  int        profile [LANES];
  int        last_accept [LANES];
  int        accepted_total [LANES];
  bit        ready_history1 [LANES];
  bit        ready_history2 [LANES];
  bit        ready_running [LANES];
  int        ready_first [LANES];
  int        ready_phase_errors [LANES];
  flight_t   flight [LANES][$];
  bit [3:0]  directed [longint];
  bit [19:0] next_handle [LANES];
  int        latency_max;
  int        measure_first [LANES];
  int        measure_count [LANES];
  int        measure_periods;

  // Event side
  observed_t observed [LANES][$];
  bit        evt_stalled;
  bit        loss_pending [LANES];
  int        loss_alias [LANES];
  bit [95:0] evt_stalled_data;
  int        events_seen [LANES];
  int        events_loss_flags [LANES];
  int        evt_ready_percent;

  // Reset tracking
  bit        core_rst_previous;
  int        core_reset_count;
  int        core_fall_cycle;
  int        core_release_cycle;

  // Register side
  int        reg_status;
  int        reg_ack_cycle;
  int        reg_access_cycles_max;
  int        reg_access_total;
  int        reg_access_count;
  bit        sweeper_settled;

  // Traffic scenario
  bit [63:0] lane_wan [LANES];
  bit [11:0] lane_subs [LANES][$];
  bit [55:0] sub_prefix [LANES][SUBSCRIBERS];
  int        sub_length [LANES][SUBSCRIBERS];
  bit [11:0] dead_sub [LANES];
  binding_t  learned [LANES][$];

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("[%0d] MISMATCH %s", cycle, message);
    if (errors == 40) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks

  initial begin
    core_clk = 0;
    period_ns = 1.12;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half = period_ns / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    #3.7;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Address helpers

  function automatic bit [127:0] link_local(bit [63:0] iid);
    return {LINK_LOCAL_PREFIX, iid};
  endfunction

  function automatic bit [127:0] wan_address(int lane, bit [63:0] iid);
    return {lane_wan[lane], iid};
  endfunction

  function automatic bit [127:0] prefix_address(int lane, bit [11:0] sub);
    bit [127:0] address;
    address = {rng.next64(), rng.next64()};
    address[127:72] = sub_prefix[lane][sub];
    return address;
  endfunction

  function automatic bit [127:0] outside_address();
    bit [127:0] address;
    address = {rng.next64(), rng.next64()};
    address[127:96] = 32'h2001_0db8;
    return address;
  endfunction

  function automatic bit [63:0] iid_in_bucket(bit [7:0] bucket);
    bit [63:0] iid;
    do iid = rng.next64(); while (crc8(iid) != bucket);
    return iid;
  endfunction

  function automatic int free_ways(int lane, bit [7:0] bucket);
    int count;
    count = 0;
    for (int w = 0; w < WAYS; w++) if (!model.lanes[lane].buckets[bucket].valid[w]) count++;
    return count;
  endfunction

  function automatic bit empty_bucket(int lane, bit [7:0] bucket);
    return free_ways(lane, bucket) == WAYS && !model.lanes[lane].bucket_uncertain[bucket];
  endfunction

  function automatic bit [19:0] take_handle(int lane);
    next_handle[lane] = next_handle[lane] + 1;
    return next_handle[lane];
  endfunction

  function automatic bit [31:0] key_of(bit [7:0] next_header, bit [7:0] icmp_type);
    return make_key(next_header, icmp_type, 8'd0, 8'd255);
  endfunction

  function automatic bit [31:0] key_ns();
    return key_of(8'd58, 8'd135);
  endfunction

  function automatic bit [31:0] key_na();
    return key_of(8'd58, 8'd136);
  endfunction

  function automatic bit [31:0] key_tcp();
    return make_key(8'd6, 8'd0, 8'd0, 8'd64);
  endfunction

  function automatic bit [31:0] key_data();
    return make_key(rng.percent(50) ? 8'd6 : 8'd17, rng.next32() & 8'hff, rng.next32() & 8'hff, 8'd64);
  endfunction

  // Descriptor queueing

  function automatic bit [319:0] build(int lane, bit [11:0] sub, bit [31:0] key, bit [127:0] source,
                                       bit [127:0] target);
    return make_desc(take_handle(lane), sub, key, source, target);
  endfunction

  function automatic void send(int lane, bit [319:0] desc, int gap = 0, int exact = 0);
    stimulus_t item;
    item.data = desc;
    item.gap = gap;
    item.exact = exact;
    stimulus[lane].push_back(item);
  endfunction

  function automatic void send_expect(int lane, bit [319:0] desc, bit pass, bit [2:0] reason, int gap = 0,
                                      int exact = 0);
    directed[{lane[3:0], desc[19:0]}] = {reason, pass};
    send(lane, desc, gap, exact);
  endfunction

  task automatic drain_lanes();
    int busy;
    do begin
      @(negedge core_clk);
      busy = 0;
      for (int l = 0; l < LANES; l++) begin
        if (stimulus[l].size() > 0 || presenting[l] || flight[l].size() > 0) busy = 1;
      end
    end while (busy);
    wait_cycles(4);
  endtask

  task automatic stop_traffic();
    for (int l = 0; l < LANES; l++) auto_traffic[l] = 0;
    drain_lanes();
  endtask

  // Predict desc_ready a few cycles ahead from the last slot period
  function automatic bit ready_ahead(int lane, int ahead);
    case ((ahead - 1) % 3)
      0: return ready_history2[lane];
      1: return ready_history1[lane];
      default: return desc_ready[lane];
    endcase
  endfunction

  // Traffic generator

  function automatic bit [11:0] pick_sub(int lane);
    return lane_subs[lane][rng.below(lane_subs[lane].size())];
  endfunction

  function automatic bit [319:0] traffic_next(int lane);
    int choice;
    bit [11:0] sub;
    binding_t entry;
    bit [127:0] address;
    bit [63:0] iid;

    if (lane_subs[lane].size() == 0) return build(lane, 12'd600, key_data(), outside_address(), 0);
    sub = pick_sub(lane);

    // Floods
    if (profile[lane] == PROFILE_DAD_FLOOD) begin
      iid = rng.next64();
      entry.sub = sub;
      entry.address = link_local(iid);
      learned[lane].push_back(entry);
      return build(lane, sub, key_ns(), 0, link_local(iid));
    end
    if (profile[lane] == PROFILE_NS_FLOOD) begin
      iid = rng.next64();
      return build(lane, sub, key_ns(), link_local(iid), link_local(64'h1));
    end

    choice = rng.below(100);
    if (profile[lane] == PROFILE_LOOKUP && choice >= 58 && choice < 68) choice = 0;

    // Prefix pass
    if (choice < 40) return build(lane, sub, key_data(), prefix_address(lane, sub), 0);

    // Bound sources
    if (choice < 63 && learned[lane].size() > 0) begin
      entry = learned[lane][rng.below(learned[lane].size())];
      return build(lane, entry.sub, key_data(), entry.address, 0);
    end
    if (choice < 63) choice = 63;

    // Learns
    if (choice < 66) begin
      address = rng.percent(80) ? link_local(rng.next64()) : wan_address(lane, rng.next64());
      entry.sub = sub;
      entry.address = address;
      learned[lane].push_back(entry);
      return build(lane, sub, key_ns(), address, link_local(64'h1));
    end
    if (choice < 68) begin
      address = link_local(rng.next64());
      entry.sub = sub;
      entry.address = address;
      learned[lane].push_back(entry);
      return build(lane, sub, key_ns(), 0, address);
    end
    if (choice < 70) begin
      if (learned[lane].size() > 0 && rng.percent(50)) begin
        entry = learned[lane][rng.below(learned[lane].size())];
      end else begin
        entry.sub = sub;
        entry.address = link_local(rng.next64());
        learned[lane].push_back(entry);
      end
      return build(lane, entry.sub, key_na(), entry.address, entry.address);
    end
    if (choice < 71) return build(lane, sub, key_na(), link_local(rng.next64()), link_local(rng.next64()));
    if (choice < 72 && learned[lane].size() > 0) begin
      entry = learned[lane][rng.below(learned[lane].size())];
      return build(lane, entry.sub, key_ns(), entry.address, link_local(64'h1));
    end

    // Rule pass and drop
    if (choice < 77) return build(lane, sub, key_of(8'd50, 8'd0), outside_address(), 0);
    if (choice < 81) return build(lane, sub, key_of(8'd43, 8'd0), prefix_address(lane, sub), 0);

    // Drops
    if (choice < 88) return build(lane, sub, key_data(), link_local(rng.next64()), 0);
    if (choice < 94) return build(lane, sub, key_data(), outside_address(), 0);
    if (choice < 97) begin
      if (rng.percent(50)) return build(lane, dead_sub[lane], key_data(), prefix_address(lane, sub), 0);
      return build(lane, 12'd512 + 12'(rng.below(3584)), key_data(), prefix_address(lane, sub), 0);
    end
    return build(lane, sub, key_data(), wan_address(lane, rng.next64()), 0);
  endfunction

  // Drive at the falling edge

  task automatic drive_descriptors();
    bit present;
    int since;
    for (int l = 0; l < LANES; l++) begin
      present = 0;
      if (!presenting[l] && !pause[l]) begin
        if (stimulus[l].size() > 0) begin
          current[l] = stimulus[l].pop_front();
          presenting[l] = 1;
        end else if (auto_traffic[l]) begin
          current[l].data = traffic_next(l);
          current[l].gap = 0;
          current[l].exact = 0;
          presenting[l] = 1;
        end
      end
      if (presenting[l] && !pause[l]) begin
        since = cycle - last_accept[l];
        if (current[l].exact > 0) begin
          present = since >= current[l].exact;
          if (present && (since > current[l].exact || !desc_ready[l])) begin
            fail($sformatf("lane %0d exact slot %0d after the previous descriptor not available", l,
                           current[l].exact));
            current[l].exact = 0;
          end
        end else begin
          present = since >= current[l].gap;
        end
        if (present && stimulus[l].size() > 0 && stimulus[l][0].exact > 0)
          present = desc_ready[l] && ready_ahead(l, stimulus[l][0].exact);
      end
      desc_valid[l] = present;
      desc_data[l * 320 +: 320] = present ? current[l].data : {5{rng.next64()}};
    end
    evt_ready = (rng.below(100) < evt_ready_percent);
  endtask

  // Sample just before the rising edge

  task automatic check_verdicts(bit fell);
    bit seen_valid;
    bit [23:0] seen;
    flight_t head;
    for (int l = 0; l < LANES; l++) begin
      seen_valid = vrd_valid[l];
      seen = vrd_data[l * 24 +: 24];
      if (flight[l].size() > 0 && flight[l][0].accepted + LATENCY == cycle) begin
        head = flight[l][0];
        if (seen_valid) begin
          if (cycle - head.accepted > latency_max) latency_max = cycle - head.accepted;
          settle_verdict(l, head, 1, seen);
          void'(flight[l].pop_front());
          continue;
        end
        if (fell) begin
          void'(model.lanes[l].process(head.data, head.accepted, 0, 0, 0));
          void'(flight[l].pop_front());
          continue;
        end
        fail($sformatf("lane %0d no verdict for handle %05h accepted in cycle %0d", l, head.data[19:0],
                       head.accepted));
        flight[l][0].late = 1;
      end else if (seen_valid) begin
        if (flight[l].size() > 0 && flight[l][0].late) begin
          head = flight[l][0];
          if (cycle - head.accepted > latency_max) latency_max = cycle - head.accepted;
          settle_verdict(l, head, 1, seen);
          void'(flight[l].pop_front());
        end else begin
          fail($sformatf("lane %0d verdict %06h without a descriptor due", l, seen));
        end
      end
      while (flight[l].size() > 0 && flight[l][0].accepted + 2 * LATENCY < cycle) begin
        void'(model.lanes[l].process(flight[l][0].data, flight[l][0].accepted, 0, 0, 0));
        void'(flight[l].pop_front());
      end
    end
  endtask

  task automatic settle_verdict(int lane, flight_t head, bit seen_valid, bit [23:0] seen);
    string message;
    longint key;
    message = model.lanes[lane].process(head.data, head.accepted, seen_valid, seen, 1);
    if (message != "") fail(message);
    key = {lane[3:0], head.data[19:0]};
    if (directed.exists(key)) begin
      if (seen[23:20] != directed[key])
        fail($sformatf("lane %0d handle %05h directed check: pass %0d reason %0d, expected pass %0d reason %0d", lane,
                       head.data[19:0], seen[20], seen[23:21], directed[key][0], directed[key][3:1]));
      directed.delete(key);
    end
  endtask

  function automatic void advance_quiet_aging(int lane, int wanted);
    int steps;
    steps = 0;
    while (model.lanes[lane].expected.size() < wanted && steps < 256 * 34) begin
      model.aging_advance();
      steps++;
    end
  endfunction

  function automatic void compare_events(bit final_pass);
    observed_t seen;
    sav_lane_model lane_model;
    int found;
    int kind;
    int result;
    for (int l = 0; l < LANES; l++) begin
      lane_model = model.lanes[l];
      while (observed[l].size() > 0) begin
        seen = observed[l][0];
        kind = seen.bits[91:89];

        // Aging-skipped events are allowed while host updates compete for the reserved entry
        if (kind == KIND_AGING_SKIPPED && lane_model.pressure > 0 && !seen.bits[95]) begin
          if (lane_model.expected.size() > 0 && lane_model.expected[0].compare(seen.bits[94:0]) != 0) begin
          end else begin
            if (seen.bits[63:0] != 0 || seen.bits[85:74] != 0 || seen.bits[65:64] != 0 || seen.bits[88:86] != 0)
              fail($sformatf("lane %0d aging-skipped event with fields set: %s", l, event_text(seen.bits)));
            lane_model.count(COUNT_AGING_SKIPPED);
            void'(observed[l].pop_front());
            continue;
          end
        end

        if (model.quiet_aging && (kind == KIND_EXPIRED))
          advance_quiet_aging(l, seen.bits[95] ? 2 : 1);

        if (!seen.bits[95] && loss_pending[l]) begin
          fail($sformatf("lane %0d lost events, but its next event has no loss flag: %s", l, event_text(seen.bits)));
          loss_pending[l] = 0;
        end
        if (!seen.bits[95]) begin
          if (lane_model.expected.size() == 0) begin
            if (final_pass || cycle - seen.seen > EVENT_WAIT) begin
              fail($sformatf("lane %0d unexpected event %s", l, event_text(seen.bits)));
              void'(observed[l].pop_front());
              continue;
            end
            break;
          end
          result = lane_model.expected[0].compare(seen.bits[94:0]);

          // Take the later copy of an event that the last loss flag matched twice
          if (result == 0 && loss_alias[l] > 0 && loss_alias[l] < lane_model.expected.size()
              && lane_model.expected[loss_alias[l]].compare(seen.bits[94:0]) != 0) begin
            repeat (loss_alias[l]) begin
              lane_model.count(COUNT_EVENTS_LOST);
              void'(lane_model.expected.pop_front());
            end
            result = lane_model.expected[0].compare(seen.bits[94:0]);
          end
          loss_alias[l] = 0;

          if (result == 0) begin
            fail($sformatf("lane %0d event %s, expected %s", l, event_text(seen.bits),
                           event_text({1'b0, lane_model.expected[0].bits})));
          end else begin
            lane_model.resolve(lane_model.expected[0], result == 2);
          end
          void'(lane_model.expected.pop_front());
          void'(observed[l].pop_front());
          continue;
        end

        // A loss flag: at least one expected event was dropped before this one
        found = -1;
        for (int j = loss_pending[l] ? 0 : 1; j < lane_model.expected.size(); j++) begin
          if (lane_model.expected[j].compare(seen.bits[94:0]) != 0) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          if (final_pass || cycle - seen.seen > EVENT_WAIT) begin
            fail($sformatf("lane %0d event with loss flag matches nothing expected: %s", l, event_text(seen.bits)));
            void'(observed[l].pop_front());
            continue;
          end
          break;
        end
        loss_pending[l] = 0;

        // Repeated refreshes give equal events, so the loss may have taken the copy matched here or a later one.
        // Keep the distance to the next equal copy until the following event settles which.
        loss_alias[l] = 0;
        for (int j = found + 1; j < lane_model.expected.size(); j++) begin
          if (lane_model.expected[j].compare(seen.bits[94:0]) != 0) begin
            loss_alias[l] = j - found;
            break;
          end
        end
        for (int j = 0; j < found; j++) begin
          lane_model.count(COUNT_EVENTS_LOST);
          void'(lane_model.expected.pop_front());
        end
        result = lane_model.expected[0].compare(seen.bits[94:0]);
        lane_model.resolve(lane_model.expected[0], result == 2);
        void'(lane_model.expected.pop_front());
        void'(observed[l].pop_front());
      end
    end
  endfunction

  task automatic core_reset_fell();
    note("core reset asserted");
    core_reset_count++;
    core_fall_cycle = cycle;
    for (int l = 0; l < LANES; l++) begin
      while (flight[l].size() > 0) begin
        void'(model.lanes[l].process(flight[l][0].data, flight[l][0].accepted, 0, 0, 0));
        directed.delete({l[3:0], flight[l][0].data[19:0]});
        void'(flight[l].pop_front());
      end
    end
    compare_events(1);
    model.reset();
    sweeper_settled = 1;
    for (int l = 0; l < LANES; l++) begin
      ready_running[l] = 0;
      loss_pending[l] = 0;
      loss_alias[l] = 0;
      observed[l].delete();
    end
    evt_stalled = 0;
  endtask

  task automatic sample_cycle();
    bit reset_low;
    bit fell;
    bit rose;
    bit ready;
    bit valid;
    flight_t entry;
    int lane;

    reset_low = !core_rst_n;
    fell = core_rst_previous && reset_low;
    rose = !core_rst_previous && !reset_low;
    if (rose) begin
      core_release_cycle = cycle;
      for (int l = 0; l < LANES; l++) begin
        ready_running[l] = 0;
        ready_first[l] = -1;
      end
    end

    // Ready, acceptance and slot pattern
    for (int l = 0; l < LANES; l++) begin
      ready = desc_ready[l];
      valid = desc_valid[l];
      if (armed) begin
        if (reset_low && ready) fail($sformatf("lane %0d desc_ready high while core_rst_n is low", l));
        if (!reset_low && !ready_running[l]) begin
          if (ready) begin
            if (cycle - core_release_cycle < CLEAR_CYCLES)
              fail($sformatf("lane %0d desc_ready rose %0d cycles after reset release", l, cycle - core_release_cycle));
            ready_running[l] = 1;
            ready_first[l] = cycle;
          end else if (cycle - core_release_cycle == CLEAR_CYCLES + CLEAR_SLACK) begin
            fail($sformatf("lane %0d desc_ready still low %0d cycles after reset release", l, cycle - core_release_cycle));
          end
        end else if (ready_running[l] && !reset_low) begin
          if (cycle - ready_first[l] == 2 && (int'(ready) + int'(ready_history1[l]) + int'(ready_history2[l])) != 2)
            fail($sformatf("lane %0d first slot period after the clear is not two of three", l));
        end
      end
      if (valid && ready && !reset_low) begin
        entry.accepted = cycle;
        entry.data = current[l].data;
        entry.late = 0;
        flight[l].push_back(entry);
        presenting[l] = 0;
        last_accept[l] = cycle;
        accepted_total[l]++;
        if (measure_first[l] < 0 && measure_periods > 0) measure_first[l] = cycle;
        if (measure_first[l] >= 0 && cycle < measure_first[l] + 3 * measure_periods) measure_count[l]++;
      end
    end

    // Outputs are judged only once the power-up reset has acted
    if (armed) check_verdicts(fell);

    // Events
    if (armed && reset_low && evt_valid) fail("evt_valid high while core_rst_n is low");
    if (armed && evt_stalled && !reset_low && !fell) begin
      if (!evt_valid || evt_data != evt_stalled_data)
        fail($sformatf("event changed while stalled: valid %0d %s", evt_valid, event_text(evt_data)));
    end
    evt_stalled = evt_valid && !evt_ready && !reset_low;
    evt_stalled_data = evt_data;
    if (armed && evt_valid && evt_ready && !reset_low) begin
      lane = evt_data[94:92];
      observed[lane].push_back('{bits: evt_data, seen: cycle});
      events_seen[lane]++;
      if (evt_data[95]) events_loss_flags[lane]++;
    end
    compare_events(0);

    if (fell) core_reset_fell();
    core_rst_previous = !reset_low;
  endtask

  // Check that every lane keeps its two-of-three slot pattern
  task automatic check_pattern();
    bit ready;
    for (int l = 0; l < LANES; l++) begin
      ready = desc_ready[l];
      if (armed && ready_running[l] && core_rst_n && cycle - ready_first[l] >= 3) begin
        if (ready == (ready_history1[l] & ready_history2[l])) begin
          if (ready_phase_errors[l] < 3)
            fail($sformatf("lane %0d desc_ready broke its slot pattern (%0d%0d%0d)", l, ready_history2[l],
                           ready_history1[l], ready));
          ready_phase_errors[l]++;
        end
      end
    end
  endtask

  function automatic void shift_ready_history();
    for (int l = 0; l < LANES; l++) begin
      ready_history2[l] = ready_history1[l];
      ready_history1[l] = desc_ready[l];
    end
  endfunction

  initial begin
    while (model == null) @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      drive_descriptors();
      #(core_half - 0.03);
      check_pattern();
      sample_cycle();
      shift_ready_history();
      cycle++;
    end
  end

  // Resets

  task automatic core_reset(int low_cycles, real offset = 0.1);
    @(negedge core_clk);
    #(offset);
    core_rst_n = 0;
    repeat (low_cycles) @(negedge core_clk);
    #(offset);
    core_rst_n = 1;
  endtask

  function automatic bit all_ready();
    for (int l = 0; l < LANES; l++) if (!ready_running[l]) return 0;
    return 1;
  endfunction

  task automatic wait_clear();
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while ((!core_rst_n || !all_ready()) && waited < 2000);
    if (waited >= 2000) fail("lanes did not leave the clear");
  endtask

  // Assert reg_rst_n; the host must hold reg_req low meanwhile
  task automatic reg_reset(int low_cycles, real offset = 0.5, bit scramble = 1);
    @(negedge reg_clk);
    #(offset);
    reg_rst_n = 0;
    reg_req = 0;
    if (scramble) begin
      reg_wr = 1;
      reg_addr = 16'h3101;
      reg_wdata = 32'h0;
    end
    #0.05;
    if (reg_ack !== 1'b0) fail("reg_ack still high just after reg_rst_n fell");
    repeat (low_cycles) @(negedge reg_clk);
    #(offset);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("reg_ack %0d reg_rdata %08h at the end of the register reset", reg_ack, reg_rdata));
    reg_rst_n = 1;
  endtask

  // Register port

  function automatic bit lookup_register(bit [11:0] address);
    if (address == ADDR_WAN_PREFIX_LO || address == ADDR_WAN_PREFIX_HI) return 1;
    if (address >= ADDR_RULE_BASE && address < ADDR_BIND_META_BASE) return 1;
    if (address >= ADDR_PREFIX_BASE && address < ADDR_BIND_IID_BASE && address[0]) return 1;
    return 0;
  endfunction

  // Register host, one access at a time; tests queue requests through the tasks further down
  task automatic host_raw(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata,
                          input int hold_after_ack, input bit aligned);
    int waited;
    reg_status = 0;
    rdata = 0;
    if (!aligned) @(negedge reg_clk);
    while (reg_ack === 1'b1 || !reg_rst_n) @(negedge reg_clk);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_status = 1;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", address));
      reg_req = 0;
      reg_status = 2;
      return;
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
    reg_access_count++;
    reg_access_total += waited;
    if (waited > reg_access_cycles_max) reg_access_cycles_max = waited;
    if (write && rdata != 0) fail($sformatf("write of 0x%04h acknowledged with data %08h", address, rdata));
    repeat (hold_after_ack) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_status = 1;
        return;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        fail($sformatf("reg_ack %0d data %08h changed before reg_req fell (0x%04h)", reg_ack, reg_rdata, address));
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      if (reg_rdata !== rdata) fail($sformatf("reg_rdata changed while reg_ack high (0x%04h)", address));
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_status = 1;
        return;
      end
    end
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("reg_ack stuck high after 0x%04h", address));
      reg_status = 2;
    end
  endtask

  task automatic pressure_release(int lane, int delay);
    fork
      begin
        wait_cycles(delay);
        if (model.lanes[lane].pressure > 0) model.lanes[lane].pressure--;
      end
    join_none
  endtask

  task automatic host_write(bit [15:0] address, bit [31:0] data, input bit aligned);
    bit [31:0] rdata;
    int unit;
    int lane;
    int resets;
    bit paused;
    unit = address[15:12];
    lane = unit - 1;
    paused = 0;
    if (unit >= 1 && unit <= LANES && lookup_register(address[11:0]) && !pause[lane]) begin
      pause[lane] = 1;
      paused = 1;
      aligned = 0;
      wait_cycles(6);
    end
    if (unit >= 1 && unit <= LANES) begin
      model.lanes[lane].snapshot(0);
      model.lanes[lane].pressure++;
    end
    resets = core_reset_count;
    host_raw(1, address, data, rdata, 0, aligned);
    if (reg_status == 0 && resets == core_reset_count) begin
      wait_cycles(10);
      if (unit == 0 && address[11:0] == ADDR_AGE_INTERVAL) model.age_interval = data;
      if (unit >= 1 && unit <= LANES) begin
        model.lanes[lane].snapshot(1);
        model.lanes[lane].apply_write(address[11:0], data);
      end
    end
    if (unit >= 1 && unit <= LANES) pressure_release(lane, 30);
    if (paused) begin
      wait_cycles(2);
      pause[lane] = 0;
    end
  endtask

  task automatic host_read(bit [15:0] address, output bit [31:0] data, input bit check, input bit aligned);
    string message;
    int unit;
    int lane;
    int resets;
    unit = address[15:12];
    lane = unit - 1;
    if (unit >= 1 && unit <= LANES) begin
      model.lanes[lane].snapshot(0);
      model.lanes[lane].watch_begin(address[11:0]);
      model.lanes[lane].pressure++;
    end
    resets = core_reset_count;
    host_raw(0, address, 0, data, 0, aligned);
    if (reg_status != 0 || resets != core_reset_count) begin
      if (unit >= 1 && unit <= LANES) pressure_release(lane, 0);
      return;
    end
    wait_cycles(10);
    message = "";
    if (unit >= 1 && unit <= LANES) begin
      model.lanes[lane].snapshot(1);
      if (check) message = model.lanes[lane].check_read(address[11:0], data);
      model.lanes[lane].watch_bucket = -1;
      pressure_release(lane, 30);
    end else if (unit == 0) begin
      if (check) message = model.check_top_read(address[11:0], data, sweeper_settled);
    end else if (data != 0) begin
      message = $sformatf("unit %0d address 0x%03h reads %08h", unit, address[11:0], data);
    end
    if (message != "") fail(message);
  endtask

  function automatic bit [15:0] lane_address(int lane, bit [11:0] address);
    return {4'(lane + 1), address};
  endfunction

  task automatic lane_write(int lane, bit [11:0] address, bit [31:0] data);
    reg_write(lane_address(lane, address), data);
  endtask

  task automatic lane_read(int lane, bit [11:0] address, output bit [31:0] data);
    reg_read(lane_address(lane, address), data);
  endtask

  task automatic lane_check(int lane, bit [11:0] address);
    bit [31:0] data;
    reg_read(lane_address(lane, address), data);
  endtask

  task automatic write_prefix(int lane, int sub, bit [63:0] word);
    lane_write(lane, ADDR_PREFIX_BASE + 12'(2 * sub), word[31:0]);
    lane_write(lane, ADDR_PREFIX_BASE + 12'(2 * sub + 1), word[63:32]);
  endtask

  task automatic write_rule(int lane, int rule, bit [31:0] value, bit [31:0] mask, bit [1:0] action);
    lane_write(lane, ADDR_RULE_BASE + 12'(4 * rule), value);
    lane_write(lane, ADDR_RULE_BASE + 12'(4 * rule + 1), mask);
    lane_write(lane, ADDR_RULE_BASE + 12'(4 * rule + 2), {30'h0, action});
  endtask

  // Stage a binding and run BIND_CMD, then read its result
  task automatic bind_command(int lane, bit [63:0] iid, bit [8:0] sub, bit kind, bit [31:0] code,
                              output bit [2:0] result);
    if (model.lanes[lane].bind_iid_lo != iid[31:0]) lane_write(lane, ADDR_BIND_IID_LO, iid[31:0]);
    if (model.lanes[lane].bind_iid_hi != iid[63:32]) lane_write(lane, ADDR_BIND_IID_HI, iid[63:32]);
    if (model.lanes[lane].bind_key != {19'h0, kind, 3'h0, sub}) lane_write(lane, ADDR_BIND_KEY, {19'h0, kind, 3'h0, sub});
    command_write(lane, code, result);
  endtask

  task automatic host_command(bit [15:0] address, bit [31:0] code, output bit [31:0] data, input bit aligned);
    string message;
    int lane;
    lane = address[15:12] - 1;
    model.lanes[lane].command_begin(code);
    model.lanes[lane].pressure++;
    host_raw(1, address, code, data, 0, aligned);
    host_raw(0, address, 0, data, 0, 0);
    wait_cycles(10);
    if (data[31:3] != 0) fail($sformatf("lane %0d BIND_CMD reads %08h", lane, data));
    message = model.lanes[lane].command_end(data[2:0], code == 1 || code == 2);
    if (message != "") fail(message);
    if (code != 1 && code != 2 && data[2:0] != model.lanes[lane].bind_result)
      fail($sformatf("lane %0d BIND_CMD %0d changed the result to %0d", lane, code, data[2:0]));
    pressure_release(lane, 30);
  endtask

  // Request queue of the register host

  localparam int REQUEST_RAW = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_READ = 2;
  localparam int REQUEST_COMMAND = 3;

  typedef struct {
    int        kind;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        hold;
    bit        check;
  } reg_request_t;

  reg_request_t reg_queue [$];
  int           reg_tickets;
  int           reg_served;
  bit [31:0]    reg_answer [int];
  event         reg_pushed;
  event         reg_done;
  realtime      reg_fall_time;

  always @(negedge reg_clk) reg_fall_time = $realtime;

  // Start a request in the reg_clk cycle in which it is queued when that cycle has just begun, so that
  // back-to-back accesses leave no idle cycle between the fall of reg_ack and the next reg_req
  initial begin
    reg_request_t request;
    bit [31:0] rdata;
    bit aligned;
    reg_tickets = 0;
    reg_served = 0;
    while (model == null) @(negedge core_clk);
    forever begin
      if (reg_queue.size() == 0) @(reg_pushed);
      request = reg_queue.pop_front();
      rdata = 0;
      aligned = reg_clk == 1'b0 && reg_fall_time == $realtime;
      case (request.kind)
        REQUEST_RAW: host_raw(request.write, request.address, request.data, rdata, request.hold, aligned);
        REQUEST_WRITE: host_write(request.address, request.data, aligned);
        REQUEST_READ: host_read(request.address, rdata, request.check, aligned);
        default: host_command(request.address, request.data, rdata, aligned);
      endcase
      reg_answer[reg_served] = rdata;
      reg_served++;
      -> reg_done;
    end
  end

  task automatic reg_request(int kind, bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata,
                             input int hold, input bit check);
    int ticket;
    ticket = reg_tickets;
    reg_tickets++;
    reg_queue.push_back('{kind: kind, write: write, address: address, data: data, hold: hold, check: check});
    -> reg_pushed;
    while (reg_served <= ticket) @(reg_done);
    rdata = reg_answer[ticket];
    reg_answer.delete(ticket);
  endtask

  task automatic reg_raw(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata,
                         input int hold_after_ack = 0);
    reg_request(REQUEST_RAW, write, address, data, rdata, hold_after_ack, 0);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    reg_request(REQUEST_WRITE, 1, address, data, rdata, 0, 0);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data, input bit check = 1);
    reg_request(REQUEST_READ, 0, address, 0, data, 0, check);
  endtask

  task automatic command_write(int lane, bit [31:0] code, output bit [2:0] result);
    bit [31:0] data;
    reg_request(REQUEST_COMMAND, 1, lane_address(lane, ADDR_BIND_CMD), code, data, 0, 0);
    result = data[2:0];
  endtask

  // Read a whole bucket; settles a way order left open by a race
  task automatic read_bucket(int lane, int bucket, output bit [63:0] meta);
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] iids [WAYS];
    string message;
    lane_read(lane, ADDR_BIND_META_BASE + 12'(2 * bucket), low);
    lane_read(lane, ADDR_BIND_META_BASE + 12'(2 * bucket + 1), high);
    meta = {high, low};
    for (int w = 0; w < WAYS; w++) begin
      iids[w] = 0;
      if (meta[16 * w + 10]) begin
        lane_read(lane, ADDR_BIND_IID_BASE + 12'(8 * bucket + 2 * w), low);
        lane_read(lane, ADDR_BIND_IID_BASE + 12'(8 * bucket + 2 * w + 1), high);
        iids[w] = {high, low};
      end
    end
    message = model.lanes[lane].resync_bucket(bucket, meta, iids);
    if (message != "") fail(message);
  endtask

  // Lane configuration

  task automatic configure_lane(int lane, int subscribers, bit rules_all = 1);
    bit [11:0] sub;
    bit [63:0] word;
    lane_wan[lane] = {16'h2a0b, 8'(lane), 8'h5a, 32'h0};
    lane_write(lane, ADDR_WAN_PREFIX_LO, lane_wan[lane][31:0]);
    lane_write(lane, ADDR_WAN_PREFIX_HI, lane_wan[lane][63:32]);
    write_rule(lane, 0, key_ns(), 32'h0000_ffff, ACTION_LEARN);
    write_rule(lane, 1, key_na(), 32'h0000_ffff, ACTION_LEARN);
    if (rules_all) begin
      write_rule(lane, 2, 32'd50, 32'h0000_00ff, ACTION_PASS);
      write_rule(lane, 3, 32'd43, 32'h0000_00ff, ACTION_DROP);
    end
    lane_subs[lane].delete();
    learned[lane].delete();
    for (int i = 0; i < subscribers; i++) begin
      sub = 12'(1 + 37 * i + 5 * lane);
      sub_prefix[lane][sub] = {16'h2a02, 8'(lane), sub[7:0], 8'(i), rng.next32() & 16'hffff};
      sub_length[lane][sub] = (i % 4 == 3) ? 48 : 56;
      word = make_prefix_word(sub_prefix[lane][sub], 6'(sub_length[lane][sub]), 1'b1, i != subscribers - 1);
      write_prefix(lane, sub, word);
      lane_subs[lane].push_back(sub);
    end
    dead_sub[lane] = 12'(400 + lane);
  endtask

  // Two learning subscribers, 0x0aa on prefix macro 0 and 0x155 on macro 1, whose bits are complements
  task automatic configure_pair(int lane);
    bit [11:0] subs [2];
    lane_wan[lane] = {16'h2a0b, 8'(lane), 8'h5a, 32'h0};
    lane_write(lane, ADDR_WAN_PREFIX_LO, lane_wan[lane][31:0]);
    lane_write(lane, ADDR_WAN_PREFIX_HI, lane_wan[lane][63:32]);
    subs = '{12'h0aa, 12'h155};
    foreach (subs[i]) begin
      sub_prefix[lane][subs[i]] = {16'h2a02, 8'(lane), subs[i][7:0], 8'(i), rng.next32() & 16'hffff};
      write_prefix(lane, subs[i], make_prefix_word(sub_prefix[lane][subs[i]], 6'd56, 1'b1, 1'b1));
    end
  endtask

  // Read every counter of a lane at a quiet moment
  task automatic check_counters(int lane);
    bit [31:0] data;
    for (int c = 0; c < COUNTERS; c++) lane_read(lane, ADDR_COUNT_BASE + 12'(c), data);
  endtask

  task automatic drain_events(int cycles = 200);
    int saved;
    saved = evt_ready_percent;
    evt_ready_percent = 100;
    wait_cycles(cycles);
    compare_events(1);
    for (int l = 0; l < LANES; l++) begin
      if (model.lanes[l].expected.size() > 0) loss_pending[l] = 1;
      loss_alias[l] = 0;
      while (model.lanes[l].expected.size() > 0) begin
        model.lanes[l].count(COUNT_EVENTS_LOST);
        void'(model.lanes[l].expected.pop_front());
      end
    end
    evt_ready_percent = saved;
  endtask

  // Sustained workload

  task automatic test_workload();
    bit [31:0] data;
    bit [7:0] first_bucket;
    int lane;
    int done;
    real rate;
    real slowest;
    longint steps;

    note("workload: configuring eight lanes");
    for (int l = 0; l < LANES; l++) begin
      configure_lane(l, 8);
      lane_write(l, ADDR_AGE_LIMIT, 31);
    end

    // Aging runs in the background; no binding reaches the limit in this run
    first_bucket = model.age_next();
    model.busy_begin();
    sweeper_settled = 0;
    reg_write(16'h0000, 40);

    note("workload: all lanes at full rate");
    measure_periods = 1600;
    for (int l = 0; l < LANES; l++) begin
      measure_first[l] = -1;
      measure_count[l] = 0;
      profile[l] = PROFILE_WORKLOAD;
      auto_traffic[l] = 1;
    end

    // Read counters while the lanes run
    lane = 0;
    do begin
      lane_read(lane, ADDR_COUNT_BASE + 12'(COUNT_LOOKUPS), data);
      lane_read(lane, ADDR_COUNT_BASE + 12'(rng.below(7)), data);
      lane = (lane + 1) % LANES;
      done = 1;
      for (int l = 0; l < LANES; l++)
        if (measure_first[l] < 0 || cycle < measure_first[l] + 3 * measure_periods + 2) done = 0;
      if (cycle % 1000 < 250) note($sformatf("workload: %0d lookups accepted in lane 0", accepted_total[0]));
    end while (!done);
    stop_traffic();

    // Stop the sweeper and settle the ages
    reg_write(16'h0000, 0);
    wait_cycles(200);
    reg_read(16'h0001, data, 0);
    steps = (data[7:0] - first_bucket) & 8'hff;
    note($sformatf("workload: %0d aging steps ran", steps));
    model.busy_end(steps);
    sweeper_settled = 1;
    reg_read(16'h0001, data);

    drain_events();
    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LOOKUPS));
      lane_check(l, ADDR_COUNT_BASE + 12'(REASON_PREFIX));
      lane_check(l, ADDR_COUNT_BASE + 12'(REASON_BINDING));
      lane_check(l, ADDR_COUNT_BASE + 12'(REASON_NO_BINDING));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LEARNED));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_TABLE_FULL));
    end

    slowest = 1.0e9;
    for (int l = 0; l < LANES; l++) begin
      rate = measure_count[l] * 1000.0 / (3.0 * measure_periods * period_ns);
      note($sformatf("lane %0d: %0d lookups in %0d cycles, %0.2f M/s, %0d bindings, %0d table full, %0d dropped", l,
                     measure_count[l], 3 * measure_periods, rate, model.lanes[l].valid_bindings(),
                     model.lanes[l].count_total[COUNT_TABLE_FULL], model.lanes[l].count_total[COUNT_LEARN_DROPPED]));
      if (measure_count[l] < 3000) fail($sformatf("lane %0d measured only %0d lookups", l, measure_count[l]));
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE mlookups_per_s %0.2f", slowest);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Learn and lookup ordering, bypass and host access hazards

  task automatic learn_lookup_gap(int lane, int gap);
    bit [11:0] sub;
    bit [127:0] address;
    sub = lane_subs[lane][0];
    address = link_local(rng.next64());
    send_expect(lane, build(lane, sub, key_ns(), address, link_local(64'h1)), 1, REASON_BINDING);
    send_expect(lane, build(lane, sub, key_data(), address, 0), 1, REASON_BINDING, 0, gap);
    drain_lanes();
  endtask

  task automatic test_hazards();
    bit [31:0] data;
    bit [63:0] meta;
    bit [63:0] iid_a;
    bit [63:0] iid_b;
    bit [63:0] iid_c;
    bit [7:0] bucket;
    bit [11:0] sub;
    bit [11:0] other;
    bit [2:0] result;
    int lane;
    bit [63:0] lane_iid [LANES];

    note("hazards: configuring lanes 0 to 3");
    for (int l = 0; l < 4; l++) configure_lane(l, 4, 0);

    // Learn then lookup at gaps 1, 2 and 3, for a source and a DAD target
    note("hazards: learn then lookup at gaps 1, 2, 3");
    for (int gap = 1; gap <= 3; gap++) begin
      learn_lookup_gap(0, gap);
      iid_a = rng.next64();
      sub = lane_subs[0][1];
      send_expect(0, build(0, sub, key_ns(), 0, link_local(iid_a)), 1, REASON_BINDING);
      send_expect(0, build(0, sub, key_data(), link_local(iid_a), 0), 1, REASON_BINDING, 0, gap);
      drain_lanes();
    end

    // Two learns of one bucket one cycle apart pick different ways
    note("hazards: two learns of one bucket at gap 1");
    for (int trial = 0; trial < 3; trial++) begin
      bucket = 8'(rng.below(256));
      iid_a = iid_in_bucket(bucket);
      iid_b = iid_in_bucket(bucket);
      sub = lane_subs[0][trial % 2];
      send_expect(0, build(0, sub, key_ns(), link_local(iid_a), link_local(64'h1)), 1, REASON_BINDING);
      send_expect(0, build(0, sub, key_ns(), link_local(iid_b), link_local(64'h1)), 1, REASON_BINDING, 0, 1);
      send_expect(0, build(0, sub, key_data(), link_local(iid_a), 0), 1, REASON_BINDING, 0, 2);
      send_expect(0, build(0, sub, key_data(), link_local(iid_b), 0), 1, REASON_BINDING, 0, 1);
      drain_lanes();
      lane_check(0, ADDR_BIND_META_BASE + 12'(2 * bucket));
      lane_check(0, ADDR_BIND_IID_BASE + 12'(8 * bucket + 2));
    end

    // A learn and a refresh of one binding back to back, then a different subscriber
    iid_a = rng.next64();
    sub = lane_subs[0][0];
    other = lane_subs[0][1];
    send_expect(0, build(0, sub, key_ns(), link_local(iid_a), link_local(64'h1)), 1, REASON_BINDING);
    send_expect(0, build(0, sub, key_ns(), link_local(iid_a), link_local(64'h1)), 1, REASON_BINDING, 0, 1);
    send_expect(0, build(0, other, key_data(), link_local(iid_a), 0), 0, REASON_NO_BINDING, 0, 2);
    drain_lanes();

    // An ordinary solicitation never binds its target
    note("hazards: NS from fe80::5 for fe80::1");
    sub = lane_subs[1][0];
    send_expect(1, build(1, sub, key_ns(), link_local(64'h5), link_local(64'h1)), 1, REASON_BINDING);
    send_expect(1, build(1, sub, key_data(), link_local(64'h1), 0), 0, REASON_NO_BINDING, 0, 1);
    send_expect(1, build(1, sub, key_data(), link_local(64'h5), 0), 1, REASON_BINDING, 0, 2);
    drain_lanes();
    wait_cycles(30);
    send_expect(1, build(1, sub, key_data(), link_local(64'h1), 0), 0, REASON_NO_BINDING);
    drain_lanes();
    lane_check(1, ADDR_BIND_META_BASE + 12'(2 * crc8(64'h1)));

    // Host read of a bucket while a learn to it is in flight
    note("hazards: host reads against learns under traffic");
    lane = 2;
    profile[lane] = PROFILE_WORKLOAD;
    auto_traffic[lane] = 1;
    for (int delay = 0; delay < 12; delay++) begin
      bucket = 8'(rng.below(256));
      iid_a = iid_in_bucket(bucket);
      sub = lane_subs[lane][delay % 3];
      fork
        lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket));
        begin
          while (reg_req !== 1'b1) @(negedge core_clk);
          wait_cycles(delay);
          stimulus[lane].push_front('{data: build(lane, sub, key_ns(), link_local(iid_a), link_local(64'h1)),
                                      gap: 0, exact: 0});
        end
      join
      note($sformatf("hazards: learn %0d cycles after the read request, read saw %0d of %0d bucket states", delay,
                     model.lanes[lane].watch_match + 1, model.lanes[lane].watch_states.size()));
      wait_cycles(20);
      lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket));
      lane_check(lane, ADDR_BIND_IID_BASE + 12'(8 * bucket));
    end
    auto_traffic[lane] = 0;
    drain_lanes();

    // Host removal of a binding while a learn to its bucket is in flight
    note("hazards: host removals against learns");
    lane = 3;
    for (int delay = 0; delay < 40; delay += 4) begin
      bucket = 8'(rng.below(256));
      sub = lane_subs[lane][0];
      iid_a = iid_in_bucket(bucket);
      iid_c = iid_in_bucket(bucket);
      send(lane, build(lane, sub, key_ns(), link_local(iid_a), link_local(64'h1)));
      if (delay % 8 == 4) begin
        for (int w = 0; w < 3; w++) send(lane, build(lane, sub, key_ns(), link_local(iid_in_bucket(bucket)), 0), 2);
      end
      drain_lanes();
      lane_write(lane, ADDR_BIND_IID_LO, iid_a[31:0]);
      lane_write(lane, ADDR_BIND_IID_HI, iid_a[63:32]);
      lane_write(lane, ADDR_BIND_KEY, {20'h0, 3'h0, sub[8:0]});
      fork
        command_write(lane, 2, result);
        begin
          while (reg_req !== 1'b1) @(negedge core_clk);
          wait_cycles(delay);
          send(lane, build(lane, sub, key_ns(), link_local(iid_c), link_local(64'h1)));
        end
      join
      drain_lanes();
      read_bucket(lane, bucket, meta);
      send_expect(lane, build(lane, sub, key_data(), link_local(iid_a), 0), 0, REASON_NO_BINDING);
      send(lane, build(lane, sub, key_data(), link_local(iid_c), 0));
      drain_lanes();
    end
    note($sformatf("hazards: %0d removals took effect before the racing learn, %0d after it or in an order read back",
                   model.lanes[lane].races_command_first, model.lanes[lane].races_learn_first));

    // The same with the sweeper running, so that aging steps meet host accesses
    note("hazards: host reads and removals with aging running");
    for (int l = 2; l < 4; l++) lane_write(l, ADDR_AGE_LIMIT, 31);
    model.busy_begin();
    sweeper_settled = 0;
    reg_write(16'h0000, 1);
    for (int trial = 0; trial < 12; trial++) begin
      lane = 2 + trial % 2;
      sub = lane_subs[lane][0];
      reg_read(16'h0001, data, 0);
      bucket = data[7:0] + 8'(8 + 3 * trial);
      while (free_ways(lane, bucket) < 2) bucket++;
      iid_a = iid_in_bucket(bucket);
      iid_b = iid_in_bucket(bucket);
      send(lane, build(lane, sub, key_ns(), link_local(iid_a), link_local(64'h1)));
      send(lane, build(lane, sub, key_ns(), link_local(iid_b), link_local(64'h1)), 3);
      drain_lanes();
      lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket));
      bind_command(lane, iid_a, sub[8:0], 0, 2, result);
      if (result != RESULT_REMOVED) fail($sformatf("lane %0d removal with aging running gave result %0d", lane, result));
      lane_check(lane, ADDR_BIND_META_BASE + 12'(2 * bucket));
      send_expect(lane, build(lane, sub, key_data(), link_local(iid_a), 0), 0, REASON_NO_BINDING);
      send_expect(lane, build(lane, sub, key_data(), link_local(iid_b), 0), 1, REASON_BINDING);
      drain_lanes();
    end
    reg_write(16'h0000, 0);
    wait_cycles(100);
    model.busy_end(-1);
    reg_read(16'h0001, data, 0);
    model.steps_done = data[7:0];
    sweeper_settled = 1;
    for (int l = 2; l < 4; l++) check_counters(l);

    // Fill one bucket per lane, then look up way 3 one cycle after the learn that inserts it
    // The lookup compares the interface ID that the pending-write buffer holds for way 3. The second round
    // uses the complement of the first round's ID, so that every bit is compared at 0 and at 1.
    note("hazards: lookups of a pending way 3 at gap 1 in every lane");
    for (int l = 4; l < LANES; l++) configure_lane(l, 2, 0);
    for (int l = 0; l < LANES; l++) begin
      do lane_iid[l] = rng.next64();
      while (!empty_bucket(l, crc8(lane_iid[l])) || !empty_bucket(l, crc8(~lane_iid[l])));
    end
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANES; l++) begin
        sub = lane_subs[l][0];
        iid_c = (round == 0) ? lane_iid[l] : ~lane_iid[l];
        bucket = crc8(iid_c);
        for (int w = 0; w < WAYS - 1; w++)
          send_expect(l, build(l, sub, key_ns(), link_local(iid_in_bucket(bucket)), link_local(64'h1)), 1,
                      REASON_BINDING);
        send_expect(l, build(l, sub, key_ns(), link_local(iid_c), link_local(64'h1)), 1, REASON_BINDING);
        send_expect(l, build(l, sub, key_data(), link_local(iid_c), 0), 1, REASON_BINDING, 0, 1);
      end
      drain_lanes();

      // Read back the metadata word and way 3
      for (int l = 0; l < LANES; l++) begin
        bucket = crc8((round == 0) ? lane_iid[l] : ~lane_iid[l]);
        lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket));
        lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket + 1));
        lane_check(l, ADDR_BIND_IID_BASE + 12'(8 * bucket + 6));
        lane_check(l, ADDR_BIND_IID_BASE + 12'(8 * bucket + 7));
      end
      note($sformatf("hazards: round %0d of the pending way 3 lookups done", round + 1));
    end
  endtask

  // Binding capacity with 1,024 distinct interface IDs in every lane

  task automatic test_fill();
    bit [11:0] sub;
    int placed;
    int refused;
    int total;
    real ratio;

    note("fill: configuring eight lanes");
    for (int l = 0; l < LANES; l++) configure_lane(l, 2, 0);
    note("fill: offering 1024 interface IDs to each lane");
    for (int i = 0; i < 1024; i++) begin
      for (int l = 0; l < LANES; l++) begin
        sub = lane_subs[l][0];
        send(l, build(l, sub, key_ns(), 0, link_local(rng.next64())), 12);
      end
      while (stimulus[0].size() > 16) wait_cycles(12);
      if (i % 256 == 255) note($sformatf("fill: %0d offered", i + 1));
    end
    drain_lanes();
    drain_events();

    total = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LEARNED));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_TABLE_FULL));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LEARN_DROPPED));
      placed = model.lanes[l].valid_bindings();
      refused = int'(model.lanes[l].count_total[COUNT_TABLE_FULL]);
      total += placed;
      note($sformatf("fill: lane %0d placed %0d, refused %0d of 1024", l, placed, refused));
      if (placed + refused != 1024) fail($sformatf("lane %0d placed and refused add to %0d", l, placed + refused));
    end
    ratio = total / (8.0 * 824.0);
    note($sformatf("fill: %0d bindings placed in eight lanes, %0.3f of the expected 824 each", total, ratio));
    if (ratio < 0.95 || ratio > 1.05) fail("fill: mean capacity outside 5% of 824");
  endtask

  // Learn rules and host commands

  task automatic fill_bucket(int lane, bit [11:0] sub, bit [7:0] bucket, int count);
    for (int i = 0; i < count; i++)
      send(lane, build(lane, sub, key_ns(), link_local(iid_in_bucket(bucket)), link_local(64'h1)), 3);
    drain_lanes();
  endtask

  task automatic test_learn();
    bit [11:0] sub_a;
    bit [11:0] sub_b;
    bit [11:0] sub_quiet;
    bit [11:0] sub_wan;
    bit [63:0] target;
    bit [63:0] iid;
    bit [63:0] iid_b;
    bit [63:0] meta;
    bit [7:0] bucket;
    bit [2:0] result;
    longint dropped_before;

    note("learn: configuring lane 0");
    configure_lane(0, 4);
    sub_a = lane_subs[0][0];
    sub_b = lane_subs[0][1];
    sub_quiet = lane_subs[0][3];

    // A subscriber whose delegated prefix covers the WAN link
    sub_wan = 12'd300;
    write_prefix(0, sub_wan, make_prefix_word(lane_wan[0][63:8], 6'd48, 1'b1, 1'b1));

    // An ordinary NS for a target of another subscriber
    note("learn: NS targets that belong to another subscriber");
    target = rng.next64();
    send_expect(0, build(0, sub_a, key_ns(), link_local(target), link_local(64'h1)), 1, REASON_BINDING);
    iid = rng.next64();
    send_expect(0, build(0, sub_b, key_ns(), link_local(iid), link_local(target)), 1, REASON_BINDING, 3);
    send_expect(0, build(0, sub_b, key_data(), link_local(target), 0), 0, REASON_NO_BINDING, 3);
    send_expect(0, build(0, sub_a, key_data(), link_local(target), 0), 1, REASON_BINDING, 3);
    send_expect(0, build(0, sub_b, key_data(), link_local(iid), 0), 1, REASON_BINDING, 3);
    drain_lanes();

    // NA with a source other than its target is checked on the source
    note("learn: NA with source other than target");
    send_expect(0, build(0, sub_b, key_na(), outside_address(), link_local(rng.next64())), 0, REASON_OUTSIDE);
    iid_b = rng.next64();
    send_expect(0, build(0, sub_b, key_na(), link_local(target), link_local(iid_b)), 0, REASON_NO_BINDING, 3);
    send_expect(0, build(0, sub_b, key_data(), link_local(iid_b), 0), 0, REASON_NO_BINDING, 3);
    send_expect(0, build(0, sub_b, key_na(), prefix_address(0, sub_b), link_local(iid_b)), 1, REASON_PREFIX, 3);
    send_expect(0, build(0, sub_b, key_na(), link_local(iid), link_local(iid_b)), 1, REASON_BINDING, 3);
    send_expect(0, build(0, sub_a, key_na(), link_local(target), link_local(iid_b)), 1, REASON_BINDING, 3);
    drain_lanes();

    // Every learn outcome
    note("learn: learned, refreshed, DAD and NA outcomes");
    iid = rng.next64();
    send_expect(0, build(0, sub_a, key_ns(), link_local(iid), link_local(64'h1)), 1, REASON_BINDING);
    send_expect(0, build(0, sub_a, key_ns(), link_local(iid), link_local(64'h1)), 1, REASON_BINDING, 5);
    iid = rng.next64();
    send_expect(0, build(0, sub_a, key_ns(), 0, link_local(iid)), 1, REASON_BINDING, 5);
    send_expect(0, build(0, sub_a, key_ns(), 0, link_local(iid)), 1, REASON_BINDING, 5);
    send_expect(0, build(0, sub_a, key_data(), link_local(iid), 0), 1, REASON_BINDING, 5);
    iid = rng.next64();
    send_expect(0, build(0, sub_b, key_na(), link_local(iid), link_local(iid)), 1, REASON_BINDING, 5);
    send_expect(0, build(0, sub_b, key_na(), link_local(iid), link_local(iid)), 1, REASON_BINDING, 5);
    iid = rng.next64();
    send_expect(0, build(0, sub_a, key_ns(), wan_address(0, iid), link_local(64'h1)), 1, REASON_BINDING, 5);
    send_expect(0, build(0, sub_a, key_data(), wan_address(0, iid), 0), 1, REASON_BINDING, 5);
    send_expect(0, build(0, sub_a, key_data(), link_local(iid), 0), 0, REASON_NO_BINDING, 5);
    drain_lanes();

    note("learn: addresses that are not learned");
    send_expect(0, build(0, sub_quiet, key_ns(), 0, link_local(rng.next64())), 1, REASON_RULE_PASS, 5);
    send_expect(0, build(0, sub_quiet, key_ns(), link_local(rng.next64()), 0), 0, REASON_NO_BINDING, 5);
    send_expect(0, build(0, sub_a, key_ns(), 0, outside_address()), 1, REASON_RULE_PASS, 5);
    send_expect(0, build(0, sub_a, key_ns(), 0, 0), 1, REASON_RULE_PASS, 5);
    send_expect(0, build(0, sub_a, key_tcp(), 0, 0), 0, REASON_OUTSIDE, 5);
    send_expect(0, build(0, sub_a, key_ns(), prefix_address(0, sub_a), link_local(64'h1)), 1, REASON_PREFIX, 5);
    send_expect(0, build(0, sub_a, key_ns(), outside_address(), link_local(64'h1)), 0, REASON_OUTSIDE, 5);
    send_expect(0, build(0, 12'd700, key_ns(), 0, link_local(rng.next64())), 0, REASON_NO_SESSION, 5);
    send_expect(0, build(0, dead_sub[0], key_ns(), link_local(rng.next64()), 0), 0, REASON_NO_SESSION, 5);
    send_expect(0, build(0, sub_a, key_na(), 0, link_local(rng.next64())), 1, REASON_BINDING, 5);
    drain_lanes();

    // Table full for each kind of learn
    note("learn: table full");
    bucket = 8'(rng.below(256));
    fill_bucket(0, sub_a, bucket, 4);
    iid = iid_in_bucket(bucket);
    send_expect(0, build(0, sub_a, key_ns(), link_local(iid), link_local(64'h1)), 0, REASON_NO_BINDING, 5);
    send_expect(0, build(0, sub_a, key_ns(), 0, link_local(iid)), 1, REASON_RULE_PASS, 5);
    send_expect(0, build(0, sub_b, key_na(), link_local(iid), link_local(iid)), 0, REASON_NO_BINDING, 5);
    send_expect(0, build(0, sub_wan, key_ns(), wan_address(0, iid), link_local(64'h1)), 1, REASON_PREFIX, 5);
    send_expect(0, build(0, sub_a, key_ns(), wan_address(0, iid), link_local(64'h1)), 0, REASON_NO_BINDING, 5);
    drain_lanes();
    lane_check(0, ADDR_COUNT_BASE + 12'(COUNT_TABLE_FULL));

    // Learn dropped: bursts of new learns at full rate
    note("learn: bursts that run out of pending-write entries");
    dropped_before = model.lanes[0].count_total[COUNT_LEARN_DROPPED];
    for (int i = 0; i < 48; i++) send(0, build(0, sub_a, key_ns(), 0, link_local(rng.next64())));
    for (int i = 0; i < 48; i++) send(0, build(0, sub_b, key_ns(), link_local(rng.next64()), link_local(64'h1)));
    drain_lanes();
    drain_events();
    lane_check(0, ADDR_COUNT_BASE + 12'(COUNT_LEARN_DROPPED));
    note($sformatf("learn: %0d learns dropped in the bursts",
                   model.lanes[0].count_total[COUNT_LEARN_DROPPED] - dropped_before));
    if (model.lanes[0].count_total[COUNT_LEARN_DROPPED] == dropped_before)
      fail("no learn was dropped in bursts of 48 new learns at full rate");

    // Host commands
    note("learn: host commands");
    iid = rng.next64();
    bind_command(0, iid, sub_b[8:0], 0, 1, result);
    send_expect(0, build(0, sub_b, key_data(), link_local(iid), 0), 1, REASON_BINDING);
    drain_lanes();
    bind_command(0, iid, sub_b[8:0], 0, 1, result);
    bind_command(0, iid, sub_b[8:0], 0, 3, result);
    bind_command(0, iid, sub_b[8:0], 0, 0, result);
    bind_command(0, iid, sub_b[8:0], 0, 2, result);
    bind_command(0, iid, sub_b[8:0], 0, 2, result);
    bind_command(0, iid, sub_b[8:0], 0, 32'hffff_ffff, result);
    send_expect(0, build(0, sub_b, key_data(), link_local(iid), 0), 0, REASON_NO_BINDING);
    drain_lanes();
    iid = rng.next64();
    bind_command(0, iid, sub_b[8:0], 1, 1, result);
    send_expect(0, build(0, sub_b, key_data(), wan_address(0, iid), 0), 1, REASON_BINDING);
    send_expect(0, build(0, sub_b, key_data(), link_local(iid), 0), 0, REASON_NO_BINDING);
    drain_lanes();
    bind_command(0, iid_in_bucket(bucket), sub_b[8:0], 0, 1, result);
    if (result != RESULT_REFUSED) fail($sformatf("insert into a full bucket gave result %0d", result));
    lane_check(0, ADDR_BIND_CMD);

    // Host inserts racing learns into the same bucket
    note("learn: host inserts racing learns");
    for (int delay = 0; delay < 40; delay += 3) begin
      bucket = 8'(rng.below(256));
      iid = iid_in_bucket(bucket);
      iid_b = iid_in_bucket(bucket);
      if (delay % 2 == 1) fill_bucket(0, sub_b, bucket, 3);
      lane_write(0, ADDR_BIND_IID_LO, iid[31:0]);
      lane_write(0, ADDR_BIND_IID_HI, iid[63:32]);
      lane_write(0, ADDR_BIND_KEY, {20'h0, 3'h0, sub_a[8:0]});
      fork
        command_write(0, 1, result);
        begin
          while (reg_req !== 1'b1) @(negedge core_clk);
          wait_cycles(delay);
          send(0, build(0, sub_b, key_ns(), link_local(iid_b), link_local(64'h1)));
        end
      join
      drain_lanes();
      read_bucket(0, bucket, meta);
      send(0, build(0, sub_a, key_data(), link_local(iid), 0));
      send(0, build(0, sub_b, key_data(), link_local(iid_b), 0));
      drain_lanes();
    end
    note($sformatf("learn: %0d inserts took effect before the racing learn, %0d after it or in an order read back",
                   model.lanes[0].races_command_first, model.lanes[0].races_learn_first));

    // Binding keys and prefix lengths in every lane
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("learn: binding keys and prefix lengths in lane %0d", l));
      configure_pair(l);
      check_bind_key(l);
      check_prefix_lengths(l);
    end

    drain_events();
    check_counters(0);
  endtask

  // Core reset during a register access, in a given reg_clk cycle of it

  task automatic core_reset_in_access(bit write, int phase, int lane);
    bit [31:0] rdata;
    bit [31:0] value;
    bit [31:0] expected;
    real offset;
    value = 32'h1234_0000 | phase;
    lane_write(lane, ADDR_WAN_PREFIX_LO, value);
    expected = write ? 0 : value;
    offset = 0.1 + (rng.below(40) / 100.0);
    fork
      reg_raw(write, lane_address(lane, ADDR_WAN_PREFIX_LO), 32'hABCD_0000 | phase, rdata, 4);
      begin
        while (reg_req !== 1'b1) @(negedge core_clk);
        wait_reg_cycles(phase);
        core_reset(CORE_RESET_MIN, offset);
      end
    join
    wait_clear();
    if (reg_status != 0) begin
      fail($sformatf("access with a core reset in phase %0d did not complete", phase));
    end else if (reg_ack_cycle < core_fall_cycle) begin
      note($sformatf("reset_core: %s in cycle %0d acknowledged before the reset", write ? "write" : "read", phase));
      if (rdata != expected) fail($sformatf("phase %0d: data %08h acknowledged before the reset, expected %08h", phase,
                                            rdata, expected));
    end else if (reg_ack_cycle < core_fall_cycle + 30) begin
      if (rdata != expected && rdata != 0)
        fail($sformatf("phase %0d: data %08h acknowledged while the reset was crossing", phase, rdata));
      note($sformatf("reset_core: %s in cycle %0d acknowledged %0d cycles after the reset fell, data %08h",
                     write ? "write" : "read", phase, reg_ack_cycle - core_fall_cycle, rdata));
    end else begin
      note($sformatf("reset_core: %s in cycle %0d acknowledged after the clear", write ? "write" : "read", phase));
      if (reg_ack_cycle < core_release_cycle + CLEAR_CYCLES)
        fail($sformatf("phase %0d: acknowledged before the clear was over", phase));
      if (rdata != 0) fail($sformatf("phase %0d: data %08h after the reset, expected 0", phase, rdata));
    end
    lane_check(lane, ADDR_WAN_PREFIX_LO);
  endtask

  task automatic test_reset_core();
    bit [31:0] rdata;
    string message;
    int first_accept [LANES];

    note("reset_core: traffic in every lane");
    configure_lane(0, 4);
    configure_lane(1, 4);
    for (int l = 0; l < LANES; l++) begin
      if (lane_subs[l].size() == 0) begin
        lane_subs[l].push_back(12'(3 + l));
        sub_prefix[l][3 + l] = 56'h2a02_0000_0000_00;
      end
      auto_traffic[l] = 1;
    end
    wait_cycles(400);

    // Core reset in mid-traffic with desc_valid held high
    for (int trial = 0; trial < 3; trial++) begin
      note($sformatf("reset_core: core reset in mid-traffic, trial %0d", trial));
      core_reset(CORE_RESET_MIN + 4 * trial, 0.05 + 0.2 * trial);
      for (int l = 0; l < LANES; l++) first_accept[l] = accepted_total[l];
      wait_clear();
      wait_cycles(2);
      for (int l = 0; l < LANES; l++) begin
        if (accepted_total[l] == first_accept[l] || last_accept[l] < ready_first[l])
          fail($sformatf("lane %0d accepted nothing after the clear", l));
        else if (flight[l].size() > 0 && flight[l][0].accepted != ready_first[l])
          fail($sformatf("lane %0d held descriptor accepted in cycle %0d, first ready cycle %0d", l,
                         flight[l][0].accepted, ready_first[l]));
      end
      wait_cycles(100);
      configure_lane(0, 4);
      wait_cycles(300);
    end
    stop_traffic();

    // Core reset in every reg_clk cycle of a read and of a write
    note("reset_core: core reset in each phase of register reads and writes");
    for (int phase = 0; phase < 14; phase++) begin
      core_reset_in_access(0, phase, 2);
      core_reset_in_access(1, phase, 2);
    end

    // An access started in the first reg_clk cycle after the release, and one during the reset
    note("reset_core: accesses during and right after the reset");
    for (int l = 0; l < LANES; l++) auto_traffic[l] = 1;
    fork
      core_reset(40, 0.3);
      begin
        while (core_rst_n !== 1'b0) @(negedge core_clk);
        wait_reg_cycles(1);
        reg_raw(0, lane_address(4, ADDR_AGE_LIMIT), 0, rdata);
        if (reg_ack_cycle < core_release_cycle + CLEAR_CYCLES)
          fail("read during the core reset acknowledged before the clear was over");

        // Served after the clear, so it returns the register's value after the reset
        message = model.lanes[4].check_read(ADDR_AGE_LIMIT, rdata);
        if (message != "") fail($sformatf("read during the core reset returned %08h: %s", rdata, message));
      end
    join
    wait_clear();
    fork
      core_reset(CORE_RESET_MIN, 0.2);
      begin
        while (core_rst_n !== 1'b0) @(negedge core_clk);
        while (core_rst_n !== 1'b1) @(negedge core_clk);
        lane_write(4, ADDR_AGE_LIMIT, 9);
        if (reg_ack_cycle < core_release_cycle + CLEAR_CYCLES)
          fail("write after the core reset acknowledged before the clear was over");
      end
    join
    wait_clear();
    lane_check(4, ADDR_AGE_LIMIT);
    stop_traffic();
    for (int l = 0; l < 2; l++) check_counters(l);
  endtask

  // Reset of the register port during a write, in a given reg_clk cycle of it

  task automatic reg_reset_in_write(int phase, int lane, int rule);
    bit [31:0] rdata;
    bit [31:0] value;
    bit [31:0] seen;
    bit [11:0] address;
    int high_cycles;
    address = ADDR_RULE_BASE + 12'(4 * rule);
    value = 32'h5A00_0000 | (phase << 8) | rule;
    lane_write(lane, ADDR_PREFIX_STAGE, 32'h0000_1111 * phase);
    high_cycles = -1;
    fork
      reg_raw(1, lane_address(lane, address), value, rdata);
      begin
        while (reg_req !== 1'b1) @(negedge core_clk);
        wait_reg_cycles(phase);
        high_cycles = phase;
        reg_reset(REG_RESET_MIN, 0.3 + rng.below(40) / 10.0, 1);
      end
    join

    // Access in the first reg_clk cycle after the release
    reg_raw(0, lane_address(lane, address), 0, seen);
    if (reg_status == 0) begin
      note($sformatf("phase %0d: write %s after reg_rst_n", phase, seen == value ? "took effect" : "was lost"));
      if (seen == value) begin
        model.lanes[lane].rule_value[rule] = value;
      end else if (high_cycles >= 3 && reg_status == 0) begin
        fail($sformatf("phase %0d: write held for %0d cycles before reg_rst_n was lost (%08h)", phase, high_cycles,
                       seen));
      end else if (seen != model.lanes[lane].rule_value[rule]) begin
        fail($sformatf("phase %0d: rule value %08h after reg_rst_n, expected %08h or %08h", phase, seen,
                       model.lanes[lane].rule_value[rule], value));
      end
    end else begin
      fail($sformatf("phase %0d: first access after reg_rst_n was not completed", phase));
    end
    lane_check(lane, ADDR_PREFIX_STAGE);
    lane_check(lane, address);
  endtask

  task automatic test_reset_reg();
    bit [31:0] rdata;
    note("reset_reg: traffic in lanes 0 and 1");
    configure_lane(0, 4);
    configure_lane(1, 4);
    for (int l = 0; l < 2; l++) auto_traffic[l] = 1;
    wait_cycles(200);

    // Register reset alone leaves the core running
    note("reset_reg: reg_rst_n alone in mid-traffic");
    reg_reset(REG_RESET_MIN, 1.3, 0);
    wait_cycles(200);
    check_counters(0);

    note("reset_reg: reg_rst_n in each phase of a write");
    for (int phase = 0; phase < 14; phase++) reg_reset_in_write(phase, 1, 4 + phase % 3);

    note("reset_reg: reg_rst_n during reads");
    for (int phase = 0; phase < 12; phase += 2) begin
      fork
        reg_raw(0, lane_address(0, ADDR_WAN_PREFIX_HI), 0, rdata);
        begin
          while (reg_req !== 1'b1) @(negedge core_clk);
          wait_reg_cycles(phase);
          reg_reset(REG_RESET_MIN + phase % 3, 2.1, 0);
        end
      join
      lane_check(0, ADDR_WAN_PREFIX_HI);
      lane_check(0, ADDR_COUNT_BASE + 12'(COUNT_LOOKUPS));
    end
    stop_traffic();
    check_counters(0);
    check_counters(1);
  endtask

  // Minimum-length resets from a random state, in every cycle of a register transfer

  task automatic random_state();
    int lane;
    bit [11:0] sub;
    for (int i = 0; i < 4; i++) begin
      lane = rng.below(LANES);
      case (rng.below(6))
        0: lane_write(lane, ADDR_AGE_LIMIT, rng.next32());
        1: lane_write(lane, ADDR_BIND_IID_LO, rng.next32());
        2: lane_write(lane, ADDR_PREFIX_STAGE, rng.next32());
        3: lane_write(lane, ADDR_RULE_BASE + 12'(4 * (4 + rng.below(4)) + rng.below(3)), rng.next32());
        4: write_rule(lane, 0, key_ns(), 32'h0000_ffff, ACTION_LEARN);
        default: begin
          sub = pick_sub(lane);
          write_prefix(lane, sub, make_prefix_word(sub_prefix[lane][sub], 6'(rng.below(64)), 1'b1, 1'b1));
        end
      endcase
    end
    for (int l = 0; l < LANES; l++) begin
      profile[l] = rng.percent(20) ? PROFILE_DAD_FLOOD : PROFILE_WORKLOAD;
      auto_traffic[l] = rng.percent(85);
    end
    evt_ready_percent = 50 + rng.below(51);
    wait_cycles(50 + rng.below(200));
  endtask

  task automatic test_reset_min();
    bit [31:0] rdata;
    bit [31:0] value;
    bit write;
    bit [11:0] address;
    int lane;
    int kind;
    int phase;
    int core_resets;
    real core_offset;
    real reg_offset;

    note("reset_min: configuring lanes");
    for (int l = 0; l < 2; l++) configure_lane(l, 2, 0);
    for (int l = 2; l < LANES; l++) lane_subs[l].push_back(12'(7 + l));
    for (int trial = 0; trial < 24; trial++) begin
      kind = (trial < 12) ? 2 : trial % 2;
      phase = (trial < 12) ? trial : (trial - 12);
      random_state();
      lane = rng.below(LANES);
      write = rng.percent(50);
      address = ADDR_BIND_IID_HI;
      value = rng.next32();
      core_offset = 0.05 + rng.below(45) / 100.0;
      reg_offset = 0.2 + rng.below(45) / 10.0;
      note($sformatf("reset_min: %s reset at minimum length in cycle %0d of a %s to lane %0d",
                     kind == 0 ? "core" : kind == 1 ? "register" : "core and register", phase,
                     write ? "write" : "read", lane));
      core_resets = core_reset_count;
      fork
        reg_raw(write, lane_address(lane, address), value, rdata);
        begin
          while (reg_req !== 1'b1) @(negedge core_clk);
          wait_reg_cycles(phase);
          case (kind)
            0: core_reset(CORE_RESET_MIN, core_offset);
            1: reg_reset(REG_RESET_MIN, reg_offset);
            default: begin
              fork
                core_reset(CORE_RESET_MIN, core_offset);
                begin
                  wait_cycles(rng.below(12));
                  reg_reset(REG_RESET_MIN, reg_offset);
                end
              join
            end
          endcase
        end
      join

      // First cycle after the releases: a new access, with descriptors held valid
      if (kind == 1) begin
        reg_raw(0, lane_address(lane, address), 0, rdata);
        if (write && rdata != value && phase >= 3)
          fail($sformatf("write held for %0d reg_clk cycles before the register reset was lost", phase));
        if (write && rdata == value) model.lanes[lane].bind_iid_hi = value;
        if (rdata != model.lanes[lane].bind_iid_hi)
          fail($sformatf("BIND_IID_HI %08h after a register reset, expected %08h", rdata,
                         model.lanes[lane].bind_iid_hi));
      end else begin
        reg_raw(1, lane_address(lane, ADDR_AGE_LIMIT), 32'h0000_0015, rdata);
        if (reg_status == 0 && reg_ack_cycle < core_release_cycle + CLEAR_CYCLES)
          fail("access after the resets acknowledged before the clear was over");
        wait_clear();
        wait_cycles(10);
        model.lanes[lane].age_limit = 5'h15;
        lane_check(lane, address);
        lane_check(lane, ADDR_AGE_LIMIT);
      end
      lane_check(1, ADDR_RULE_BASE + 12'd1);
      if (kind == 1 && core_reset_count != core_resets) fail("a register reset reset the core");
      lane_check(lane, ADDR_COUNT_BASE + 12'(COUNT_LOOKUPS));
    end
    evt_ready_percent = 100;
    stop_traffic();
  endtask

  // Register accesses around a core reset

  localparam real FALL_OFFSET = 0.25;
  localparam real RISE_GAP = 0.02;
  localparam int PORT_EARLY = 5;
  localparam int PORT_LATE = 4;
  localparam int PORT_LONG_RESET = 40;
  localparam int CAPTURE_BEFORE = 28;
  localparam int CAPTURE_AFTER = 7;
  localparam int PHASE_WAIT = 1000;

  realtime   reg_req_rise_time;
  realtime   reg_ack_rise_time;
  int        reg_ack_rise_cycle;
  realtime   core_fall_time;
  bit [63:0] kept_iid [LANES];
  bit [11:0] kept_address [LANES];
  int        window_served;
  int        window_dropped;

  always @(posedge reg_req) reg_req_rise_time = $realtime;
  always @(negedge core_rst_n) core_fall_time = $realtime;

  always @(posedge reg_ack) begin
    reg_ack_rise_time = $realtime;
    reg_ack_rise_cycle = cycle;
  end

  // Assert the core reset an offset after the last core_clk falling edge before the given moment
  task automatic core_reset_before(realtime moment, int low_cycles, real offset = FALL_OFFSET);
    realtime last_edge;
    last_edge = $floor((moment - offset) / period_ns) * period_ns;
    @(negedge core_clk);
    if ($realtime > last_edge - 0.01) fail($sformatf("core reset planned for %0.3f ns, which has passed", moment));
    while ($realtime + period_ns < last_edge - 0.01) @(negedge core_clk);
    core_reset(low_cycles, offset);
  endtask

  // Raise reg_req the given number of core cycles after the fall of a core reset (before it when negative),
  // then wait for the clear
  task automatic access_in_reset(bit write, int lane, bit [11:0] address, bit [31:0] data, int low_cycles, int start,
                                 output bit [31:0] rdata, output bit window);
    realtime request_time;
    real offset;
    int lead;
    string kind;

    // Leave room for the reset ahead of reg_req, which rises on a reg_clk falling edge
    @(posedge reg_clk);
    lead = start < 0 ? 0 : int'($ceil((start + 2) * period_ns / (2 * REG_HALF)));
    request_time = $realtime + lead * 2 * REG_HALF + REG_HALF;

    fork
      begin
        repeat (lead) @(posedge reg_clk);
        reg_raw(write, lane_address(lane, address), data, rdata);
      end
      core_reset_before(request_time - start * period_ns, low_cycles);
    join
    wait_clear();

    // Measure the start against the fall
    offset = (reg_req_rise_time - core_fall_time) / period_ns;
    window = offset >= -1.0 && offset <= 2.0;
    if (int'($floor(offset)) != start)
      fail($sformatf("reg_req rose %0.2f core cycles from the fall, planned %0d", offset, start));
    kind = write ? "write" : "read";
    if (reg_status != 0)
      fail($sformatf("%s of 0x%03h in lane %0d, %0d cycles from the fall, did not complete", kind, address, lane,
                     start));
    else if (reg_ack_rise_time < reg_req_rise_time || reg_ack_rise_cycle < core_release_cycle + CLEAR_CYCLES)
      fail($sformatf("%s of 0x%03h in lane %0d, %0d cycles from the fall, acknowledged %0d cycles after the release",
                     kind, address, lane, start, reg_ack_rise_cycle - core_release_cycle));
  endtask

  // A write, a read of a word that the reset keeps and a read of one that it clears, each in a reset of its own
  task automatic port_start(int low_cycles, int start, int lane, bit [11:0] address);
    bit [31:0] value;
    bit [31:0] rdata;
    bit [31:0] seen;
    bit [31:0] kept;
    bit [31:0] kept_seen;
    bit window;
    bit high;
    int other;
    string outcome;

    // Write, then read it back after the clear
    value = rng.next32() | 32'h1;
    access_in_reset(1, lane, address, value, low_cycles, start, rdata, window);
    reg_raw(0, lane_address(lane, address), 0, seen);
    if (seen == value) model.lanes[lane].apply_write(address, value);
    if (seen != value && seen != 0)
      fail($sformatf("write of %08h to 0x%03h in lane %0d, %0d cycles from the fall, reads back %08h", value, address,
                     lane, start, seen));
    else if (!window && (seen == value) != (start > 0))
      fail($sformatf("write of %08h to 0x%03h in lane %0d, %0d cycles from the fall, reads back %08h, expected %08h",
                     value, address, lane, start, seen, start > 0 ? value : 0));
    else if (window && seen == value) window_served++;
    else if (window) window_dropped++;

    // Read an interface ID word of another lane
    other = (lane + 3) % LANES;
    high = start[0];
    kept = high ? kept_iid[other][63:32] : kept_iid[other][31:0];
    access_in_reset(0, other, kept_address[other] + 12'(high), 0, low_cycles, start, kept_seen, window);
    if (kept_seen != kept && kept_seen != 0)
      fail($sformatf("read of 0x%03h in lane %0d, %0d cycles from the fall, returned %08h", kept_address[other] + high,
                     other, start, kept_seen));
    else if (!window && (kept_seen == kept) != (start > 0))
      fail($sformatf("read of 0x%03h in lane %0d, %0d cycles from the fall, returned %08h, expected %08h",
                     kept_address[other] + high, other, start, kept_seen, start > 0 ? kept : 0));
    else if (window && kept_seen == kept) window_served++;
    else if (window) window_dropped++;

    // Read the written register again, which this reset returns to 0
    access_in_reset(0, lane, address, 0, low_cycles, start, rdata, window);
    if (rdata != 0)
      fail($sformatf("read of 0x%03h in lane %0d, %0d cycles from the fall, returned %08h, expected 0", address, lane,
                     start, rdata));

    outcome = seen == value ? "took effect" : "had no effect";
    note($sformatf("reset_port: %0d-cycle reset, reg_req %0d cycles from the fall: write %s, kept word read %08h",
                   low_cycles, start, outcome, kept_seen));
  endtask

  task automatic port_sweep(int low_cycles);
    bit [11:0] registers [6] = '{ADDR_PREFIX_STAGE, ADDR_WAN_PREFIX_LO, ADDR_BIND_IID_HI, ADDR_RULE_BASE + 12'h011,
                                 ADDR_BIND_IID_LO, ADDR_WAN_PREFIX_HI};
    int step;
    note($sformatf("reset_port: accesses started in each cycle of a %0d-cycle core reset", low_cycles));
    for (int start = -PORT_EARLY; start <= low_cycles + PORT_LATE; start++) begin
      step = start + PORT_EARLY;
      port_start(low_cycles, start, step % LANES, registers[step % 6]);
    end
  endtask

  // Wait for a reg_clk falling edge at the given phase of core_clk, in ps
  task automatic align_reg_phase(longint phase);
    longint period;
    int waited;
    period = longint'(period_ns * 1000.0);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (longint'($realtime * 1000.0) % period != phase && waited < PHASE_WAIT);
    if (waited >= PHASE_WAIT) fail($sformatf("no reg_clk falling edge at %0d ps into a core cycle", phase));
  endtask

  // A read whose acknowledge is crossing to reg_clk as the core reset falls
  task automatic capture_sweep(int lane, real offset);
    bit [31:0] value;
    bit [31:0] rdata;
    realtime delay;
    realtime capture;
    realtime lead;
    longint phase;
    int edges;
    bit on_time;

    // Dry run without a reset
    value = rng.next32() | 32'h1;
    lane_write(lane, ADDR_PREFIX_STAGE, value);
    @(negedge reg_clk);
    phase = longint'($realtime * 1000.0) % longint'(period_ns * 1000.0);
    @(posedge reg_clk);
    reg_raw(0, lane_address(lane, ADDR_PREFIX_STAGE), 0, rdata, 2);
    delay = reg_ack_rise_time - reg_req_rise_time;
    if (rdata != value) fail($sformatf("dry run read %08h, expected %08h", rdata, value));
    note($sformatf("reset_port: dry run from %0d ps into a core cycle, reg_ack %0.2f ns after reg_req", phase, delay));

    for (int ahead = -CAPTURE_AFTER; ahead <= CAPTURE_BEFORE; ahead++) begin
      value = rng.next32() | 32'h1;
      lane_write(lane, ADDR_PREFIX_STAGE, value);
      align_reg_phase(phase);
      @(posedge reg_clk);
      capture = $realtime + REG_HALF + delay;
      fork
        reg_raw(0, lane_address(lane, ADDR_PREFIX_STAGE), 0, rdata, 2);
        core_reset_before(capture - ahead * period_ns, CORE_RESET_MIN, offset);
      join
      wait_clear();

      // Count the reg_clk rising edges from the fall to the capture edge
      lead = capture - core_fall_time;
      edges = lead < 0 ? 0 : int'($ceil(lead / (2 * REG_HALF)));
      on_time = reg_ack_rise_time > capture - 0.001 && reg_ack_rise_time < capture + 0.001;
      if (edges == 0)
        note($sformatf("reset_port: fall %0.2f ns after the capture edge, data %08h", -lead, rdata));
      else
        note($sformatf("reset_port: fall %0.2f ns before the capture edge, rising edge %0d after the fall, data %08h",
                       lead, edges, rdata));

      if (reg_status != 0)
        fail($sformatf("read with a fall %0.2f ns before the capture did not complete", lead));
      else if (core_fall_time < reg_req_rise_time + period_ns)
        fail($sformatf("fall %0.2f ns after reg_req, which leaves the sweep", core_fall_time - reg_req_rise_time));
      else if (rdata != value && rdata != 0)
        fail($sformatf("read with a fall %0.2f ns before the capture returned %08h, a mix of %08h and 0", lead, rdata,
                       value));
      else if (edges <= 2 && (rdata != value || !on_time))
        fail($sformatf("read with a fall %0.2f ns before the capture: reg_ack %0.2f ns after it, %08h, expected %08h",
                       lead, reg_ack_rise_time - capture, rdata, value));
      else if (edges > 2 && (rdata != 0 || reg_ack_rise_cycle < core_release_cycle + CLEAR_CYCLES))
        fail($sformatf("read with a fall %0.2f ns before the capture: reg_ack %0d cycles after the release with %08h",
                       lead, reg_ack_rise_cycle - core_release_cycle, rdata));
    end
  endtask

  task automatic test_reset_port();
    bit [31:0] rdata;
    bit [31:0] seen;
    bit [2:0] result;
    bit [7:0] bucket;
    bit window;
    int way;

    note("reset_port: one binding in every lane, whose interface ID the core reset keeps");
    for (int l = 0; l < LANES; l++) begin
      kept_iid[l] = rng.next64();
      bind_command(l, kept_iid[l], 9'(20 + l), 0, 1, result);
      if (result != RESULT_INSERTED) fail($sformatf("lane %0d insert gave result %0d", l, result));
      bucket = crc8(kept_iid[l]);
      way = model.lanes[l].find_way(model.lanes[l].buckets[bucket], 9'(20 + l), 0, kept_iid[l]);
      if (way < 0) fail($sformatf("lane %0d binding of %016h not in the model", l, kept_iid[l]));
      kept_address[l] = ADDR_BIND_IID_BASE + 12'(8 * bucket + 2 * way);
      lane_check(l, kept_address[l]);
      lane_check(l, kept_address[l] + 12'd1);
    end

    note("reset_port: write of PREFIX_STAGE in lane 7, 9 cycles into a 21-cycle core reset");
    access_in_reset(1, 7, ADDR_PREFIX_STAGE, 32'h299a_1d89, 21, 9, rdata, window);
    reg_raw(0, lane_address(7, ADDR_PREFIX_STAGE), 0, seen);
    note($sformatf("reset_port: PREFIX_STAGE of lane 7 reads %08h after the clear", seen));
    if (seen != 32'h299a_1d89) fail($sformatf("PREFIX_STAGE of lane 7 reads %08h, expected 299a1d89", seen));
    else model.lanes[7].apply_write(ADDR_PREFIX_STAGE, seen);

    note("reset_port: core reset around the capture of a read's acknowledge, 0.25 ns after a core_clk falling edge");
    capture_sweep(5, FALL_OFFSET);

    // A fall just after a core_clk rising edge leaves core_ack high for almost a cycle, so one trial has the
    // acknowledge in the first synchronizer stage while core_alive is already low
    note("reset_port: the same, 0.02 ns after a core_clk rising edge");
    capture_sweep(5, core_half + RISE_GAP);

    window_served = 0;
    window_dropped = 0;
    port_sweep(CORE_RESET_MIN);
    port_sweep(PORT_LONG_RESET);
    note($sformatf("reset_port: of the accesses from one cycle before the fall to two after it, %0d served, %0d dropped",
                   window_served, window_dropped));
  endtask

  // Table full, pending writes full and event back-pressure

  task automatic test_full();
    bit [7:0] bucket;
    bit [63:0] iid;
    bit [11:0] sub;
    string burst_patterns [6] = '{"LLLDL", "DLLLDL", "LLLDLLDL", "DLLLDLLDL", "LLDLLDLLDL", "DLLDLLDLLDL"};
    int before_loss [LANES];
    int learned_before [LANES];
    longint dropped_before [LANES];

    note("full: configuring eight lanes");
    for (int l = 0; l < LANES; l++) configure_lane(l, 3, 0);

    // A fifth binding in a bucket is refused
    note("full: table full");
    for (int l = 0; l < 2; l++) begin
      sub = lane_subs[l][0];
      bucket = 8'(rng.below(256));
      fill_bucket(l, sub, bucket, 4);
      iid = iid_in_bucket(bucket);
      send_expect(l, build(l, sub, key_ns(), link_local(iid), link_local(64'h1)), 0, REASON_NO_BINDING);
      send_expect(l, build(l, sub, key_ns(), 0, link_local(iid)), 1, REASON_RULE_PASS, 3);
      send_expect(l, build(l, sub, key_data(), link_local(iid), 0), 0, REASON_NO_BINDING, 3);
      drain_lanes();
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket));
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket + 1));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_TABLE_FULL));
    end

    // Floods of new learns at full rate run out of pending-write entries
    note("full: learn floods in every lane");
    for (int l = 0; l < LANES; l++) begin
      dropped_before[l] = model.lanes[l].count_total[COUNT_LEARN_DROPPED];
      profile[l] = (l % 2 == 0) ? PROFILE_DAD_FLOOD : PROFILE_NS_FLOOD;
      auto_traffic[l] = 1;
    end
    wait_cycles(600);
    stop_traffic();
    drain_events();
    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LEARN_DROPPED));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_LEARNED));
      note($sformatf("full: lane %0d dropped %0d learns in the flood", l,
                     model.lanes[l].count_total[COUNT_LEARN_DROPPED] - dropped_before[l]));
      if (model.lanes[l].count_total[COUNT_LEARN_DROPPED] == dropped_before[l])
        fail($sformatf("lane %0d dropped no learn in a flood at full rate", l));
    end

    // Event back-pressure: learns keep coming while evt_ready is low
    note("full: evt_ready low for 1500 cycles");
    for (int l = 0; l < LANES; l++) begin
      before_loss[l] = events_loss_flags[l];
      learned_before[l] = events_seen[l];
      lane_write(l, ADDR_COUNT_BASE + 12'(COUNT_EVENTS_LOST), 0);
    end
    evt_ready_percent = 0;
    for (int i = 0; i < 12; i++) begin
      for (int l = 0; l < LANES; l++) begin
        send(l, build(l, lane_subs[l][1], key_ns(), 0, link_local(rng.next64())), 20);
        send(l, build(l, lane_subs[l][1], key_data(), prefix_address(l, lane_subs[l][1]), 0), 3);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      profile[l] = PROFILE_LOOKUP;
      auto_traffic[l] = 1;
    end
    wait_cycles(1500);
    for (int l = 0; l < LANES; l++) auto_traffic[l] = 0;
    evt_ready_percent = 100;
    drain_lanes();
    wait_cycles(100);

    // The loss flag rides on the next event that each lane queues
    for (int l = 0; l < LANES; l++) send(l, build(l, lane_subs[l][1], key_ns(), 0, link_local(rng.next64())));
    drain_lanes();
    drain_events();
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("full: lane %0d delivered %0d events after the stall, %0d with the loss flag", l,
                     events_seen[l] - learned_before[l], events_loss_flags[l] - before_loss[l]));
      if (events_loss_flags[l] == before_loss[l]) fail($sformatf("lane %0d set no loss flag", l));
      if (events_seen[l] - learned_before[l] > 9)
        fail($sformatf("lane %0d delivered %0d of 13 events held back", l, events_seen[l] - learned_before[l]));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_EVENTS_LOST));
    end

    // Random back-pressure with traffic
    note("full: random evt_ready with traffic");
    evt_ready_percent = 30;
    for (int l = 0; l < LANES; l++) begin
      profile[l] = PROFILE_WORKLOAD;
      auto_traffic[l] = 1;
    end
    wait_cycles(1500);
    stop_traffic();
    evt_ready_percent = 100;
    drain_events();
    for (int l = 0; l < LANES; l += 3) check_counters(l);

    // Run learn bursts that leave two entries free at every learn, in either slot phase
    note("full: learn bursts from idle lanes");
    foreach (burst_patterns[p]) begin
      for (int l = 0; l < LANES; l++) learn_burst(l, burst_patterns[p]);
      drain_lanes();
    end

    note("full: write-back bursts with a merge in the write-back cycle");
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LANES; l++) writeback_burst(l);
      drain_lanes();
      wait_cycles(30);
    end

    note("full: learn churn on few buckets");
    churn_rounds(10);
    drain_events();
  endtask

  // Aging

  // Count the steps from AGE_NEXT, read often enough that it never moves a whole sweep between reads
  task automatic run_quiet_aging(int sweeps);
    bit [31:0] data;
    bit [7:0] previous;
    longint start;
    longint total;
    start = model.steps_done;
    previous = model.age_next();
    total = 0;
    model.quiet_aging = 1;
    sweeper_settled = 0;
    reg_write(16'h0000, 2);
    while (total < 256 * sweeps) begin
      wait_cycles(150);
      reg_read(16'h0001, data, 0);
      total += (data[7:0] - previous) & 8'hff;
      previous = data[7:0];
    end
    reg_write(16'h0000, 0);
    wait_cycles(200);
    reg_read(16'h0001, data, 0);
    total += (data[7:0] - previous) & 8'hff;
    drain_events();
    if (model.steps_done > start + total)
      fail($sformatf("aging: events needed %0d steps, AGE_NEXT shows %0d", model.steps_done - start, total));
    while (model.steps_done < start + total) model.aging_advance();
    drain_events();
    note($sformatf("aging: %0d steps", total));
    model.quiet_aging = 0;
    sweeper_settled = 1;
    reg_read(16'h0001, data);
  endtask

  task automatic test_aging();
    bit [31:0] data;
    bit [7:0] bucket_full;
    bit [7:0] bucket_pair;
    bit [7:0] first_bucket;
    bit [7:0] reference [8];
    bit [63:0] iids [LANES][6];
    bit [11:0] sub;
    int limit [LANES];
    int matched;
    int flood_start;
    longint steps;
    longint base;

    note("aging: configuring lanes");
    for (int l = 0; l < LANES; l++) configure_lane(l, 2, 0);
    limit = '{1, 2, 0, 3, 20, 3, 2, 1};
    for (int l = 0; l < LANES; l++) lane_write(l, ADDR_AGE_LIMIT, limit[l]);

    // Two old ways in one bucket and one in another
    bucket_full = 8'(rng.below(256));
    bucket_pair = bucket_full + 8'd77;
    for (int l = 0; l < LANES; l++) begin
      sub = lane_subs[l][0];
      for (int i = 0; i < 6; i++) iids[l][i] = iid_in_bucket(i < 4 ? bucket_full : bucket_pair);
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][0])));
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][1])), 3);
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][4])), 3);
    end
    drain_lanes();
    note("aging: first sweeps");
    run_quiet_aging(1);

    // Two young ways join the old ones
    for (int l = 0; l < LANES; l++) begin
      sub = lane_subs[l][0];
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][2])));
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][3])), 3);
      send(l, build(l, sub, key_ns(), 0, link_local(iids[l][5])), 3);
    end
    drain_lanes();
    for (int l = 0; l < LANES; l++) lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket_full));
    note("aging: expiry order over five sweeps");
    run_quiet_aging(5);

    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket_full));
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket_full + 1));
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * bucket_pair));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_EXPIRED));
      sub = lane_subs[l][0];
      for (int i = 0; i < 6; i++) send(l, build(l, sub, key_data(), link_local(iids[l][i]), 0), 3);
    end
    drain_lanes();

    // Learn flood with the sweeper running: every bucket must still be aged
    note("aging: DAD flood with the sweeper at its fastest");
    for (int l = 0; l < LANES; l++) lane_write(l, ADDR_AGE_LIMIT, 31);
    for (int i = 0; i < 8; i++) begin
      reference[i] = 8'(32 * i + 5);
      send(i, build(i, lane_subs[i][0], key_ns(), 0, link_local(iid_in_bucket(reference[i]))));
    end
    drain_lanes();
    first_bucket = model.age_next();
    model.busy_begin();
    sweeper_settled = 0;
    reg_write(16'h0000, 1);
    flood_start = cycle;
    for (int l = 0; l < LANES; l++) begin
      profile[l] = PROFILE_DAD_FLOOD;
      auto_traffic[l] = 1;
    end
    wait_cycles(256 * 21);
    stop_traffic();
    reg_write(16'h0000, 0);
    wait_cycles(200);
    reg_read(16'h0001, data, 0);
    base = (data[7:0] - first_bucket) & 8'hff;

    // Find the sweep count from the reference bindings, whose ages nothing else touched
    note("aging: resolving the sweep count");
    begin
      bit [31:0] seen [8];
      int found;
      int ways [8];
      found = -1;
      for (int i = 0; i < 8; i++) begin
        ways[i] = -1;
        for (int w = 0; w < WAYS; w++)
          if (ways[i] < 0 && model.lanes[i].buckets[reference[i]].valid[w] && !model.lanes[i].buckets[reference[i]].touched[w]
              && w < 2)
            ways[i] = w;
        reg_read(lane_address(i, ADDR_BIND_META_BASE + 12'(2 * reference[i])), seen[i], 0);
        if (ways[i] >= 0)
          note($sformatf("aging: lane %0d reference bucket %0d way %0d, age %0d before the flood and %0d after", i,
                         reference[i], ways[i], model.lanes[i].buckets[reference[i]].age_lo[ways[i]],
                         seen[i][16 * ways[i] + 11 +: 5]));
        else
          fail($sformatf("aging: lane %0d has no reference binding in bucket %0d", i, reference[i]));
      end
      for (int rounds = 0; rounds < 8 && found < 0; rounds++) begin
        steps = base + 256 * rounds;
        matched = 1;
        for (int i = 0; i < 8; i++) begin
          if (ways[i] < 0) continue;
          if (seen[i][16 * ways[i] + 11 +: 5] != model.lanes[i].buckets[reference[i]].age_lo[ways[i]]
              + model.steps_of_bucket(model.busy_start, steps, reference[i]))
            matched = 0;
        end
        if (matched) found = rounds;
      end
      if (found < 0) begin
        fail("aging: the reference ages match no sweep count");
        model.busy_end(-1);
        steps = base;
      end else begin
        steps = base + 256 * found;
        model.busy_end(steps);
      end
    end
    note($sformatf("aging: %0d steps in %0d cycles of flood, %0.1f cycles a step", steps, cycle - flood_start,
                   steps > 0 ? real'(cycle - flood_start) / steps : 0.0));
    if (steps < 256)
      fail($sformatf("aging: %0d aging steps in a flood of 256 x 21 cycles, so not every bucket was aged", steps));
    sweeper_settled = 1;
    reg_read(16'h0001, data);
    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * reference[l]));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_AGING_SKIPPED));
      lane_check(l, ADDR_COUNT_BASE + 12'(COUNT_EXPIRED));
    end
  endtask

  // Write a lane register while the lane is idle, without pausing traffic or waiting for a race to settle
  task automatic quiet_write(int lane, bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    reg_raw(1, lane_address(lane, address), data, rdata);
    model.lanes[lane].apply_write(address, data);
  endtask

  // Rules of every lane

  task automatic sweep_rules(int lane, int rules);
    bit [31:0] value [$];
    bit [31:0] mask [$];
    bit [31:0] key;
    bit [127:0] source;
    bit [11:0] sub;
    bit [31:0] data;
    bit [31:0] compared;

    // Write random fields, each rule with one compared bit of its own that the value holds at 0
    for (int r = 0; r < rules; r++) begin
      compared = 32'h1 << r;
      value.push_back(rng.next32() & ~compared);
      mask.push_back(rng.next32() | compared);
      quiet_write(lane, ADDR_RULE_BASE + 12'(4 * r), value[r]);
      quiet_write(lane, ADDR_RULE_BASE + 12'(4 * r + 1), mask[r]);
      quiet_write(lane, ADDR_RULE_BASE + 12'(4 * r + 2), 32'(1 + (r + lane) % 3));
    end

    // Send a key that differs in every bit the mask ignores, then one that differs in the rule's own bit
    for (int r = 0; r < rules; r++) begin
      sub = (r % 2 == 0) ? 12'h0aa : 12'h155;
      key = value[r] ^ ~mask[r];
      source = link_local(rng.next64());
      send(lane, build(lane, sub, key, source, source), 4);
      key = value[r] ^ (32'h1 << r);
      source = link_local(rng.next64());
      send(lane, build(lane, sub, key, source, source), 4);
    end
    drain_lanes();

    // Invert every mask and probe again, so that each mask and value bit is seen both compared and ignored
    for (int r = 0; r < rules; r++) begin
      mask[r] = ~mask[r];
      quiet_write(lane, ADDR_RULE_BASE + 12'(4 * r + 1), mask[r]);
    end
    for (int r = 0; r < rules; r++) begin
      sub = (r % 2 == 0) ? 12'h155 : 12'h0aa;
      key = value[r] ^ ~mask[r];
      source = link_local(rng.next64());
      send(lane, build(lane, sub, key, source, source), 4);
      key = value[r] ^ (mask[r] & (~mask[r] + 32'd1));
      source = link_local(rng.next64());
      send(lane, build(lane, sub, key, source, source), 4);
    end
    drain_lanes();

    // Read every value back, and one other field of each rule in turn
    for (int r = 0; r < rules; r++) begin
      lane_read(lane, ADDR_RULE_BASE + 12'(4 * r), data);
      if ((r + lane) % 4 == 0) lane_read(lane, ADDR_RULE_BASE + 12'(4 * r + 1 + r % 2), data);
    end
  endtask

  // Subscribers on both prefix macros and the staged binding key of every lane

  task automatic check_bind_key(int lane);
    bit [63:0] iid_wan;
    bit [63:0] iid_local;
    bit [2:0] result;

    // Check that other writes leave BIND_KEY alone
    lane_write(lane, ADDR_BIND_KEY, {19'h0, 1'b1, 3'h0, 9'h155});
    lane_write(lane, ADDR_PREFIX_STAGE, 32'h0000_1eaf);
    lane_write(lane, ADDR_COUNT_BASE + 12'(COUNT_LOOKUPS), 32'h0);
    lane_write(lane, ADDR_BIND_CMD, 32'h0000_0007);
    lane_write(lane, ADDR_PREFIX_BASE + 12'h0aa * 2, 32'h0000_0000);
    lane_check(lane, ADDR_BIND_KEY);

    // Insert a WAN-link binding for 0x155 and a link-local one for 0x0aa
    iid_wan = rng.next64();
    iid_local = rng.next64();
    bind_command(lane, iid_wan, 9'h155, 1'b1, 1, result);
    if (result != RESULT_INSERTED) fail($sformatf("lane %0d insert of %016h gave result %0d", lane, iid_wan, result));
    bind_command(lane, iid_local, 9'h0aa, 1'b0, 1, result);
    if (result != RESULT_INSERTED) fail($sformatf("lane %0d insert of %016h gave result %0d", lane, iid_local, result));

    // Look each up with its own key and with the other kind and subscriber
    send_expect(lane, build(lane, 12'h155, key_data(), wan_address(lane, iid_wan), 0), 1, REASON_BINDING);
    send_expect(lane, build(lane, 12'h155, key_data(), link_local(iid_wan), 0), 0, REASON_NO_BINDING);
    send_expect(lane, build(lane, 12'h0aa, key_data(), wan_address(lane, iid_wan), 0), 0, REASON_NO_BINDING);
    send_expect(lane, build(lane, 12'h0aa, key_data(), link_local(iid_local), 0), 1, REASON_BINDING);
    send_expect(lane, build(lane, 12'h0aa, key_data(), wan_address(lane, iid_local), 0), 0, REASON_NO_BINDING);
    send_expect(lane, build(lane, 12'h155, key_data(), link_local(iid_local), 0), 0, REASON_NO_BINDING);
    drain_lanes();

    // Remove the WAN-link binding again
    bind_command(lane, iid_wan, 9'h155, 1'b1, 2, result);
    if (result != RESULT_REMOVED) fail($sformatf("lane %0d removal of %016h gave result %0d", lane, iid_wan, result));
    send_expect(lane, build(lane, 12'h155, key_data(), wan_address(lane, iid_wan), 0), 0, REASON_NO_BINDING);
    drain_lanes();
  endtask

  // Prefix lengths around the 56-bit limit, on both macros

  task automatic check_prefix_lengths(int lane);
    int lengths [$];
    bit [55:0] prefix;
    bit [127:0] source;
    bit [11:0] sub;
    int length;

    lengths = '{0, 52, 56, 57, 63};
    foreach (lengths[i]) begin
      sub = 12'((i % 2) * 256 + 40 + i);
      prefix = {rng.next32(), rng.next32()};
      sub_prefix[lane][sub] = prefix;
      write_prefix(lane, sub, make_prefix_word(prefix, 6'(lengths[i]), 1'b1, 1'b0));
    end

    // Read the words of macro 1 back twice, since a read must never write the macro
    foreach (lengths[i]) begin
      sub = 12'((i % 2) * 256 + 40 + i);
      lane_check(lane, ADDR_PREFIX_BASE + 12'(2 * sub + 1));
      if (i % 2 == 1) begin
        lane_check(lane, ADDR_PREFIX_BASE + 12'(2 * sub));
        lane_check(lane, ADDR_PREFIX_BASE + 12'(2 * sub + 1));
      end
    end

    // Flip the first bit past the prefix, then the last bit of it
    foreach (lengths[i]) begin
      sub = 12'((i % 2) * 256 + 40 + i);
      length = (lengths[i] > 56) ? 56 : lengths[i];
      source = {sub_prefix[lane][sub], rng.next64(), 8'(rng.next32())};
      source[127:96] = (length == 0) ? 32'h2001_0db8 : source[127:96];
      if (length < 56) source[127 - length] = ~source[127 - length];
      send_expect(lane, build(lane, sub, key_data(), source, 0), 1, REASON_PREFIX);
      if (length > 0) begin
        source = {sub_prefix[lane][sub], rng.next64(), 8'(rng.next32())};
        source[128 - length] = ~source[128 - length];
        send_expect(lane, build(lane, sub, key_data(), source, 0), 0, REASON_OUTSIDE);
      end
    end
    drain_lanes();
  endtask

  // Learn burst from an idle lane, L a new learn and D a plain lookup
  task automatic learn_burst(int lane, string pattern);
    bit [11:0] sub;
    bit [127:0] source;
    sub = lane_subs[lane][0];
    wait_cycles(30);
    foreach (pattern[i]) begin
      if (pattern[i] == "L") begin
        do source = link_local(rng.next64()); while (free_ways(lane, crc8(source[63:0])) < 2);
        send_expect(lane, build(lane, sub, key_ns(), source, link_local(64'h1)), 1, REASON_BINDING);
      end else begin
        send(lane, build(lane, sub, key_data(), outside_address(), 0));
      end
    end
  endtask

  // Fill three pending-write entries, refresh the third binding in the M cycle that writes its entry back,
  // then learn three more at full rate. The merged entry must leave the buffer at the next M cycle, or the
  // last learn finds one entry free and is dropped. The plain lookup in front waits for a free slot pair,
  // so the first learn always takes the second slot of a pair.
  task automatic writeback_burst(int lane);
    bit [11:0] sub;
    bit [127:0] sources [6];
    bit [7:0] buckets [6];
    bit taken;

    sub = lane_subs[lane][0];
    for (int i = 0; i < 6; i++) begin
      do begin
        buckets[i] = 8'(rng.below(256));
        taken = free_ways(lane, buckets[i]) < 2;
        for (int j = 0; j < i; j++) if (buckets[j] == buckets[i]) taken = 1;
      end while (taken);
      sources[i] = link_local(iid_in_bucket(buckets[i]));
    end

    send(lane, build(lane, sub, key_data(), outside_address(), 0));
    send_expect(lane, build(lane, sub, key_ns(), sources[0], link_local(64'h1)), 1, REASON_BINDING, 0, 1);
    for (int i = 1; i < 3; i++)
      send_expect(lane, build(lane, sub, key_ns(), sources[i], link_local(64'h1)), 1, REASON_BINDING);
    for (int i = 0; i < 3; i++) send(lane, build(lane, sub, key_data(), outside_address(), 0));
    send_expect(lane, build(lane, sub, key_ns(), sources[2], link_local(64'h1)), 1, REASON_BINDING);
    send(lane, build(lane, sub, key_data(), outside_address(), 0));
    for (int i = 3; i < 6; i++)
      send_expect(lane, build(lane, sub, key_ns(), sources[i], link_local(64'h1)), 1, REASON_BINDING);
  endtask

  // Learn churn on few buckets at full rate
  task automatic churn_rounds(int rounds);
    bit [63:0] iids [LANES][$];
    bit [63:0] round_iids [$];
    bit [7:0] buckets [6];
    bit [11:0] sub;
    int pick;

    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < LANES; l++) begin
        sub = lane_subs[l][round % 2];
        foreach (buckets[b]) do buckets[b] = 8'(rng.below(256)); while (free_ways(l, buckets[b]) < WAYS);
        round_iids.delete();
        for (int i = 0; i < 18; i++) round_iids.push_back(iid_in_bucket(buckets[i % 6]));
        round_iids.shuffle();
        foreach (round_iids[i]) begin
          send(l, build(l, sub, key_ns(), link_local(round_iids[i]), link_local(64'h1)));
          if (rng.percent(30)) begin
            pick = rng.below(i + 1);
            send(l, build(l, sub, key_ns(), link_local(round_iids[pick]), link_local(64'h1)));
          end
        end
        foreach (round_iids[i]) begin
          send(l, build(l, sub, key_data(), link_local(round_iids[i]), 0));
          iids[l].push_back(round_iids[i]);
        end
      end
      drain_lanes();
    end
    drain_events();

    // Look every binding up again once the writes have settled
    note("full: looking up every churned binding");
    for (int l = 0; l < LANES; l++) begin
      foreach (iids[l][i]) send(l, build(l, lane_subs[l][(i / 18) % 2], key_data(), link_local(iids[l][i]), 0));
    end
    drain_lanes();
  endtask

  // Register map

  task automatic probe_rules(int lane);
    bit [31:0] data;
    int low;
    int high;
    int middle;
    low = 8;
    high = 33;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      reg_raw(1, lane_address(lane, ADDR_RULE_BASE + 12'(4 * (middle - 1) + 1)), 32'h0000_0f0f, data);
      reg_raw(0, lane_address(lane, ADDR_RULE_BASE + 12'(4 * (middle - 1) + 1)), 0, data);
      if (data == 32'h0000_0f0f) low = middle;
      else high = middle;
      reg_raw(1, lane_address(lane, ADDR_RULE_BASE + 12'(4 * (middle - 1) + 1)), 0, data);
    end
    for (int l = 0; l < LANES; l++) model.lanes[l].rules = low;
    note($sformatf("registers: CLASSIFIER_RULES is %0d", low));
  endtask

  task automatic check_read_write(bit [15:0] address);
    bit [31:0] data;
    reg_write(address, 32'hffff_ffff);
    reg_read(address, data);
    reg_write(address, 32'h5a5a_a5a5);
    reg_read(address, data);
    reg_write(address, 32'h0);
    reg_read(address, data);
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [11:0] unmapped [$];
    bit [63:0] word;
    int rules;

    // Reset values
    note("registers: reset values");
    reg_read(16'h0000, data);
    reg_read(16'h0001, data);
    reg_read(16'h0002, data);
    reg_read(16'h0fff, data);
    for (int unit = 9; unit < 16; unit++) begin
      reg_read({4'(unit), 12'h000}, data);
      reg_read({4'(unit), 12'h048}, data);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_check(l, ADDR_WAN_PREFIX_LO);
      lane_check(l, ADDR_WAN_PREFIX_HI);
      lane_check(l, ADDR_AGE_LIMIT);
      lane_check(l, ADDR_BIND_IID_LO);
      lane_check(l, ADDR_BIND_IID_HI);
      lane_check(l, ADDR_BIND_KEY);
      lane_check(l, ADDR_BIND_CMD);
      lane_check(l, ADDR_PREFIX_STAGE);
      for (int c = 0; c < COUNTERS; c++) if (l == 3 || c % 4 == l % 4) lane_check(l, ADDR_COUNT_BASE + 12'(c));
      lane_check(l, ADDR_PREFIX_BASE + 12'(2 * (l * 64 + 1) + 1));
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * (l * 32 + 7)));
      lane_check(l, ADDR_BIND_META_BASE + 12'(2 * (l * 32 + 7) + 1));
    end
    probe_rules(6);
    rules = model.lanes[0].rules;
    for (int l = 0; l < LANES; l += 7) begin
      for (int r = 0; r < rules; r++) begin
        lane_check(l, ADDR_RULE_BASE + 12'(4 * r));
        lane_check(l, ADDR_RULE_BASE + 12'(4 * r + 1));
        lane_check(l, ADDR_RULE_BASE + 12'(4 * r + 2));
      end
    end
    for (int s = 0; s < SUBSCRIBERS; s += 73) lane_check(2, ADDR_PREFIX_BASE + 12'(2 * s + 1));
    lane_check(2, ADDR_PREFIX_BASE + 12'(2 * 511 + 1));

    // Read and write
    note("registers: read and write");
    check_read_write(16'h0000);
    for (int l = 0; l < LANES; l += 3) begin
      check_read_write(lane_address(l, ADDR_WAN_PREFIX_LO));
      check_read_write(lane_address(l, ADDR_WAN_PREFIX_HI));
      check_read_write(lane_address(l, ADDR_AGE_LIMIT));
      check_read_write(lane_address(l, ADDR_BIND_IID_LO));
      check_read_write(lane_address(l, ADDR_BIND_IID_HI));
      check_read_write(lane_address(l, ADDR_BIND_KEY));
      check_read_write(lane_address(l, ADDR_PREFIX_STAGE));
    end
    for (int r = 0; r < rules; r += rules - 1) begin
      check_read_write(lane_address(5, ADDR_RULE_BASE + 12'(4 * r)));
      check_read_write(lane_address(5, ADDR_RULE_BASE + 12'(4 * r + 1)));
      check_read_write(lane_address(5, ADDR_RULE_BASE + 12'(4 * r + 2)));
    end

    // Unmapped addresses and read-only registers ignore writes
    note("registers: unmapped and read-only addresses");
    unmapped = '{12'h000, 12'h001, 12'h005, 12'h00f, 12'h014, 12'h017, 12'h019, 12'h03f, 12'h050, 12'h0ff,
                 12'h103, 12'h1ff};
    unmapped.push_back(ADDR_RULE_BASE + 12'(4 * rules));
    unmapped.push_back(ADDR_RULE_BASE + 12'(4 * rules + 1));
    foreach (unmapped[i]) begin
      reg_write(lane_address(i % LANES, unmapped[i]), 32'hffff_ffff);
      lane_check(i % LANES, unmapped[i]);
    end
    reg_write(16'h0001, 32'h0000_00ff);
    reg_read(16'h0001, data);
    reg_write(16'h0005, 32'hffff_ffff);
    reg_read(16'h0005, data);
    reg_write(16'h9000, 32'hffff_ffff);
    reg_read(16'h9000, data);
    lane_write(1, ADDR_COUNT_BASE + 12'(COUNT_REFUSED), 32'hffff_ffff);
    lane_check(1, ADDR_COUNT_BASE + 12'(COUNT_REFUSED));
    lane_write(1, ADDR_BIND_META_BASE + 12'd6, 32'hffff_ffff);
    lane_check(1, ADDR_BIND_META_BASE + 12'd6);
    lane_write(1, ADDR_BIND_IID_BASE + 12'd24, 32'hffff_ffff);
    lane_check(1, ADDR_BIND_IID_BASE + 12'd24);

    // Prefix staging
    note("registers: prefix staging");
    configure_lane(4, 3);
    word = make_prefix_word(56'h2a02_0004_aa00_01, 6'd56, 1'b1, 1'b1);
    write_prefix(4, 5, word);
    lane_write(4, ADDR_PREFIX_BASE + 12'd10, 32'h1234_5678);
    lane_check(4, ADDR_PREFIX_STAGE);
    lane_check(4, ADDR_PREFIX_BASE + 12'd10);
    lane_check(4, ADDR_PREFIX_BASE + 12'd11);
    lane_write(4, ADDR_PREFIX_BASE + 12'd15, 32'hc72a_0200);
    lane_check(4, ADDR_PREFIX_BASE + 12'd14);
    lane_check(4, ADDR_PREFIX_BASE + 12'd15);
    lane_write(4, ADDR_PREFIX_STAGE, 32'h0000_0000);
    lane_write(4, ADDR_PREFIX_BASE + 12'd19, 32'hc02a_0300);
    lane_check(4, ADDR_PREFIX_BASE + 12'd18);
    sub_prefix[4][7] = 56'h2a_0200_1234_5678;
    sub_prefix[4][9] = 56'h2a_0300_0000_0000;
    sub_prefix[4][5] = 56'h2a02_0004_aa00_01;
    for (int i = 0; i < 6; i++) begin
      send_expect(4, build(4, 12'd7, key_data(), prefix_address(4, 12'd7), 0), 1, REASON_PREFIX);
      send(4, build(4, 12'd9, key_data(), prefix_address(4, 12'd9), 0));
      send_expect(4, build(4, 12'd5, key_data(), prefix_address(4, 12'd5), 0), 1, REASON_PREFIX);
      send(4, build(4, 12'd5, key_data(), outside_address(), 0));
    end
    drain_lanes();

    // Length above 56 and length 0
    write_prefix(4, 11, make_prefix_word(56'h2a02_0004_bb00_02, 6'd63, 1'b1, 1'b0));
    write_prefix(4, 12, make_prefix_word(56'h0, 6'd0, 1'b1, 1'b0));
    sub_prefix[4][11] = 56'h2a02_0004_bb00_02;
    send_expect(4, build(4, 12'd11, key_data(), prefix_address(4, 12'd11), 0), 1, REASON_PREFIX);
    send_expect(4, build(4, 12'd11, key_data(), outside_address(), 0), 0, REASON_OUTSIDE);
    send_expect(4, build(4, 12'd12, key_data(), outside_address(), 0), 1, REASON_PREFIX);
    send_expect(4, build(4, 12'd12, key_data(), link_local(rng.next64()), 0), 1, REASON_PREFIX);
    drain_lanes();

    // Rules: lowest matching rule wins, WAN prefix equal to fe80::
    note("registers: rule priority and address classes");
    write_rule(4, 4, 32'h0000_0011, 32'h0000_00ff, ACTION_DROP);
    write_rule(4, 2, 32'h0000_2211, 32'h0000_ffff, ACTION_PASS);
    send_expect(4, build(4, 12'd5, make_key(8'h11, 8'h22, 0, 0), outside_address(), 0), 1, REASON_RULE_PASS);
    send_expect(4, build(4, 12'd5, make_key(8'h11, 8'h23, 0, 0), outside_address(), 0), 0, REASON_RULE_DROP);
    send_expect(4, build(4, 12'd5, make_key(8'h11, 8'h23, 0, 0), 0, 0), 0, REASON_RULE_DROP);
    drain_lanes();
    lane_write(4, ADDR_WAN_PREFIX_HI, 32'hfe80_0000);
    lane_write(4, ADDR_WAN_PREFIX_LO, 32'h0);
    lane_wan[4] = 64'hfe80_0000_0000_0000;
    send_expect(4, build(4, 12'd5, key_ns(), link_local(64'h77), link_local(64'h1)), 1, REASON_BINDING);
    send_expect(4, build(4, 12'd5, key_tcp(), link_local(64'h77), 0), 1, REASON_BINDING, 3);
    drain_lanes();
    lane_check(4, ADDR_BIND_META_BASE + 12'(2 * crc8(64'h77)));
    lane_write(4, ADDR_WAN_PREFIX_HI, 32'h0);
    send_expect(4, build(4, 12'd5, key_ns(), {64'h0, 64'h99}, link_local(64'h1)), 1, REASON_BINDING);
    send_expect(4, build(4, 12'd5, key_tcp(), {64'h0, 64'h99}, 0), 1, REASON_BINDING, 3);
    drain_lanes();

    // Counters count and clear
    note("registers: counters under traffic and cleared");
    configure_lane(5, 4);
    profile[5] = PROFILE_WORKLOAD;
    auto_traffic[5] = 1;
    wait_cycles(300);
    for (int c = 0; c < COUNTERS; c += 2) lane_write(5, ADDR_COUNT_BASE + 12'(c), 32'h1);
    for (int c = 0; c < COUNTERS; c++) lane_check(5, ADDR_COUNT_BASE + 12'(c));
    auto_traffic[5] = 0;
    drain_lanes();
    drain_events();
    check_counters(5);
    for (int c = 1; c < COUNTERS; c += 2) lane_write(5, ADDR_COUNT_BASE + 12'(c), 32'h0);
    check_counters(5);
    check_counters(4);

    // Every rule of every lane
    for (int l = 0; l < LANES; l++) begin
      note($sformatf("registers: sweeping the %0d rules of lane %0d", rules, l));
      configure_pair(l);
      sweep_rules(l, rules);
    end
  endtask


  // Run control

  initial begin
    int watchdog_ns;
    rng = null;
    model = null;
    cycle = 0;
    errors = 0;
    armed = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    core_rst_previous = 0;
    core_reset_count = 0;
    core_fall_cycle = 0;
    core_release_cycle = 0;
    desc_valid = 0;
    desc_data = 0;
    evt_ready = 1;
    evt_ready_percent = 100;
    reg_req = 0;
    reg_wr = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    latency_max = 0;
    measure_periods = 0;
    reg_access_cycles_max = 0;
    reg_access_total = 0;
    reg_access_count = 0;
    sweeper_settled = 1;
    evt_stalled = 0;
    evt_stalled_data = 0;
    for (int l = 0; l < LANES; l++) begin
      presenting[l] = 0;
      loss_pending[l] = 0;
      loss_alias[l] = 0;
      pause[l] = 0;
      auto_traffic[l] = 0;
      profile[l] = PROFILE_WORKLOAD;
      last_accept[l] = -100;
      accepted_total[l] = 0;
      ready_history1[l] = 0;
      ready_history2[l] = 0;
      ready_running[l] = 0;
      ready_first[l] = -1;
      ready_phase_errors[l] = 0;
      next_handle[l] = 20'(l * 4096);
      measure_first[l] = -1;
      measure_count[l] = 0;
      events_seen[l] = 0;
      events_loss_flags[l] = 0;
      lane_wan[l] = 0;
      dead_sub[l] = 12'(400 + l);
    end

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns));

    watchdog_ns = 400_000;
    fork
      begin
        #(watchdog_ns * 1ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Power-up reset, longer than the minimum
    wait_reg_cycles(6);
    reg_rst_n = 1;
    wait_cycles(20);
    armed = 1;
    wait_cycles(20);
    core_rst_n = 1;
    wait_clear();
    note("lanes out of the clear");

    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "fill": test_fill();
      "learn": test_learn();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "reset_port": test_reset_port();
      "full": test_full();
      "aging": test_aging();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    drain_events();
    note($sformatf("register accesses %0d, mean %0.1f and longest %0d reg_clk cycles to reg_ack", reg_access_count,
                   reg_access_count > 0 ? real'(reg_access_total) / reg_access_count : 0.0, reg_access_cycles_max));
    if (directed.num() > 0) fail($sformatf("%0d directed checks never reached a verdict", directed.num()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
