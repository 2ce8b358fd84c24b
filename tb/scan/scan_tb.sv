// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int SEGMENTS = 6;
  localparam int REPORTED_ERRORS = 5;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Run both clocks from one source. In the shift mode both are 10 ns, and
  // no chain crosses between them.
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  sav_top dut (
    .core_clk  (clk),
    .core_rst_n(1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .desc_valid('0),
    .desc_data ('0),
    .desc_ready(),
    .vrd_valid (),
    .vrd_data  (),
    .evt_valid (),
    .evt_data  (),
    .evt_ready (1'b0),
    .reg_req   (1'b0),
    .reg_wr    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  sav_lane dut (
    .core_clk  (clk),
    .core_rst_n(1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .desc_valid(1'b0),
    .desc_data ('0),
    .desc_ready(),
    .vrd_valid (),
    .vrd_data  (),
    .rbus_valid(1'b0),
    .rbus_wr   (1'b0),
    .rbus_addr ('0),
    .rbus_wdata('0),
    .rbus_ack  (),
    .rbus_rdata(),
    .age_valid (1'b0),
    .age_bucket('0),
    .age_done  (),
    .evt_valid (),
    .evt_data  (),
    .evt_ready (1'b0)
  );
`endif

  int length [CHAINS];
  int parity [CHAINS];
  int segment_cycles;

  // Build the stimulus of chain c in cycle t. The segments are zeros, a
  // single one, ones, alternating bits, a walking one in frames of eight,
  // and pseudo-random bits. Odd chains carry the complement, so that two
  // shorted neighbours differ.
  function automatic logic stimulus(int c, int t);
    int segment;
    int offset;
    logic value;
    int unsigned mixed;
    segment = t / segment_cycles;
    offset = t % segment_cycles;
    case (segment)
      0: value = 1'b0;
      1: value = (offset == 0);
      2: value = 1'b1;
      3: value = offset[0];
      4: value = (offset % 8) == ((offset / 8) % 8);
      default: begin
        mixed = (t * 32'd2654435761) ^ (c * 32'd40503) ^ 32'h5bd1e995;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'd2246822519;
        value = mixed[13];
      end
    endcase
    return value ^ c[0];
  endfunction

  string chains_path;
  int handle;
  int fields;
  int chain;
  int chain_length;
  int chain_parity;
  int longest;
  int total_cycles;
  int errors [CHAINS];
  int latency [CHAINS];
  int steady [CHAINS];
  int failed;
  logic expected;

  initial begin
    // Read the traced chain lengths and parities
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan_tb: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    foreach (length[c]) length[c] = -1;
    handle = $fopen(chains_path, "r");
    if (handle == 0) begin
      $display("scan_tb: FAIL, cannot open %s", chains_path);
      $fatal(1);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, chain_length, chain_parity);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        $display("scan_tb: FAIL, unparsed line in %s", chains_path);
        $fatal(1);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(handle);
    longest = 0;
    foreach (length[c]) begin
      if (length[c] < 1) begin
        $display("scan_tb: FAIL, chain %0d has no traced length", c);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      $display("scan_tb: chain %0d traced length %0d, parity %0d", c, length[c], parity[c]);
    end
    segment_cycles = longest + 16;
    total_cycles = SEGMENTS * segment_cycles;

    // Shift with scan_en high from the first edge
    foreach (errors[c]) begin
      errors[c] = 0;
      latency[c] = -1;
      steady[c] = -1;
    end
    scan_en = 1'b1;
    $display("scan_tb: shifting %0d cycles, %0d segments of %0d", total_cycles, SEGMENTS, segment_cycles);
    for (int t = 0; t < total_cycles; t++) begin
      @(negedge clk);
      if (t % segment_cycles == 0) begin
        $display("scan_tb: cycle %0d, segment %0d", t, t / segment_cycles);
      end

      // Compare what left each chain with what entered it
      for (int c = 0; c < CHAINS; c++) begin
        if (t == segment_cycles - 1) steady[c] = scan_out[c] ^ stimulus(c, t);
        if (latency[c] < 0 && t > segment_cycles && t < 2 * segment_cycles
            && (scan_out[c] ^ stimulus(c, 0)) != steady[c]) begin
          latency[c] = t - segment_cycles;
        end
        if (t >= length[c]) begin
          expected = stimulus(c, t - length[c]) ^ parity[c][0];
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= REPORTED_ERRORS) begin
              $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus(c, t);
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_tb: chain %0d: length %0d (first-bit latency %0d), parity %0d (measured %0d), %0d mismatches",
               c, length[c], latency[c], parity[c], steady[c], errors[c]);
      if (errors[c] != 0 || latency[c] != length[c] || steady[c] != parity[c]) begin
        $display("scan_tb: chain %0d broken", c);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_tb: FAIL, %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_tb: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
