// Lane counters

module sav_lane_counters
  import sav_lane_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic [COUNTERS-1:0] count,
  input  logic                clear,
  input  logic [3:0]          index,
  output logic [31:0]         rdata
);

  logic [COUNTERS-1:0][31:0]  value;

  // Count and clear, the clear wins
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    if (i == COUNT_REFUSED) begin : g_reserved
      // The refusal counter reads 0 until the refusal is added, so its strobe is not read
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_strobe;
      assign unused_strobe = count[i];
      /* verilator lint_on UNUSEDSIGNAL */
      assign value[i] = '0;
    end else begin : g_count
      logic        count_q;
      logic [31:0] total;

      // Register the strobe, so that the adder starts from a flop
      always_ff @(posedge clk) begin
        if (reset) begin
          count_q <= 1'b0;
        end else begin
          count_q <= count[i];
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          total <= '0;
        end else if (clear && index == 4'(i)) begin
          total <= '0;
        end else if (count_q) begin
          total <= total + 32'd1;
        end
      end

      assign value[i] = total;
    end
  end

  assign rdata = value[index];

endmodule
