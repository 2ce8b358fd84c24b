// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 0.56;
  localparam real REG_HALF_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int REPORTED_ERRORS = 10;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [7:0]   desc_ready;
  logic [7:0]   vrd_valid;
  logic [191:0] vrd_data;
  logic         evt_valid;
  logic [95:0]  evt_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  // Start the register clock off the core clock's edges
  initial begin
    #0.3;
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  sav_top dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .desc_valid(8'h00),
    .desc_data ({2560{1'b0}}),
    .desc_ready(desc_ready),
    .vrd_valid (vrd_valid),
    .vrd_data  (vrd_data),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .evt_ready (1'b1),
    .reg_req   (1'b0),
    .reg_wr    (1'b0),
    .reg_addr  (16'h0000),
    .reg_wdata (32'h0000_0000),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (9'h000),
    .scan_out  (scan_out)
  );

  logic core_released = 1'b0;
  logic reg_released = 1'b0;
  int   core_cycles = 0;
  int   reg_cycles = 0;
  int   errors = 0;

  // Assert both resets from time zero, unless the run leaves them off
  initial begin
    if ($test$plusargs("no_reset")) begin
      $display("four_state: resets are never asserted (+no_reset)");
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
  end

  // Release the core reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("four_state: core_rst_n high at %0.2f ns, after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  // Release the register reset after its minimum length
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("four_state: reg_rst_n high at %0.2f ns, after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
  end

  task automatic check(input string name, input logic [7:0] value, input string clock, input int cycle);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $display("four_state: %s is %b at %s cycle %0d after release (%0.2f ns)", name, value, clock, cycle, $realtime);
      end
    end
  endtask

  // Sample the core-domain control outputs at every core_clk edge. They
  // are the outputs that start or complete a transfer, and the scan outputs.
  // The data buses count only while their valid or acknowledge is high, so
  // they are reported but not checked. No settling time is allowed after a
  // release, because the minimum reset lengths already cover the
  // synchronizers, the reset tree and the pipelines.
  always @(posedge core_clk) begin
    if (core_released) begin
      check("desc_ready", desc_ready, "core_clk", core_cycles);
      check("vrd_valid", vrd_valid, "core_clk", core_cycles);
      check("evt_valid", {7'b0, evt_valid}, "core_clk", core_cycles);
      check("scan_out[7:0]", scan_out[7:0], "core_clk", core_cycles);
      core_cycles++;
      if (core_cycles % 100 == 0) begin
        $display("four_state: %0d core_clk cycles after release, desc_ready %b, %0d unknown samples",
                 core_cycles, desc_ready, errors);
      end
    end
  end

  // Sample the register-domain control outputs at every reg_clk edge
  always @(posedge reg_clk) begin
    if (reg_released) begin
      check("reg_ack", {7'b0, reg_ack}, "reg_clk", reg_cycles);
      check("scan_out[8]", {7'b0, scan_out[8]}, "reg_clk", reg_cycles);
      reg_cycles++;
    end
  end

  initial begin
    $display("four_state: control outputs desc_ready, vrd_valid, evt_valid, reg_ack, scan_out (scan_en low)");
    wait (core_cycles == RUN_CYCLES);
    $display("four_state: %0d core_clk and %0d reg_clk cycles checked after release", core_cycles, reg_cycles);
    $display("four_state: data outputs at the end (not checked): vrd_data %0s, evt_data %0s, reg_rdata %0s",
             (^vrd_data === 1'bx) ? "unknown" : "known", (^evt_data === 1'bx) ? "unknown" : "known",
             (^reg_rdata === 1'bx) ? "unknown" : "known");
    if (reg_cycles == 0) begin
      $fatal(1, "four_state: FAIL, no reg_clk cycle was checked");
    end
    if (errors != 0) begin
      $fatal(1, "four_state: FAIL, %0d unknown control output samples after reset", errors);
    end
    $display("four_state: PASS, no control output unknown after reset");
    $finish;
  end

endmodule
